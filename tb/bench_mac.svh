  // MAC DRIVERS
  int  mac_queue [2][$];
  bit  mac_busy [2];
  bit  port_open [2] = '{1'b0, 1'b0};         // the bench expects the port to take frames
  int  offered [2];
  int  cut_frames [2];
  int  current_frame [2] = '{-1, -1};          // frame being driven, -1 between frames
  int  port_beats [2] = '{0, 0};

  // Inputs change at the falling edge, away from every edge that samples them.
  task automatic drive_idle(int port);
    bit [63:0] junk = next_random();

    mac_valid[port] = 1'b0;
    mac_data[port] = junk;
    mac_keep[port] = junk[7:0];
    mac_sof[port] = SOF_NONE;
    mac_eof[port] = EOF_NONE;
    mac_crc_ok[port] = junk[8];
  endtask

  task automatic idle_cycle(int port);
    @(negedge clk_mac);
    drive_idle(port);
    @(posedge clk_mac);
  endtask

  // Drive one frame, one word per MAC cycle.
  task automatic mac_send(int port, int id);
    int  count = (frames[id].cut > 0) ? frames[id].cut : frames[id].words;
    bit  whole = frames[id].cut == 0;

    frames[id].sent = 1'b1;
    current_frame[port] = id;
    if (verbose) note($sformatf("port %0d sends %s", port, frame_name(id)));
    frames[id].port_serial = port_serial[port]++;
    if (port_open[port] && !frames[id].optional) begin
      frames[id].admitted_surely = 1'b1;
      offered[port]++;
    end else begin
      frames[id].optional = 1'b1;
      optional_sent[port]++;
    end
    if (!whole) cut_frames[port]++;

    for (int index = 0; index < count; index++) begin
      bit last = whole && index == frames[id].words - 1;

      @(negedge clk_mac);
      mac_valid[port] = 1'b1;
      mac_data[port] = frame_word(id, index);
      mac_keep[port] = (last || next_random() % 4 != 0) ? word_keep(id, index) : 8'(next_random());
      mac_sof[port] = (index == 0) ? frames[id].sof_code : SOF_NONE;
      mac_eof[port] = last ? frames[id].eof_code : EOF_NONE;
      mac_crc_ok[port] = last ? frames[id].crc_ok : next_random() % 2 == 0;
      @(posedge clk_mac);
      port_beats[port]++;

      // This edge samples the word. The first core edge after the last header word starts the latency count.
      if (index == 0) begin
        frames[id].sof_time = $realtime;
      end
      if (index == count - 1) begin
        frames[id].eof_time = $realtime;
        frames[id].eof_cycle = core_cycle + 1;
      end
      if (index == 2) begin
        frames[id].header_time = $realtime;
        frames[id].header_phase = $realtime - core_edge_time;
        frames[id].header_cycle = core_cycle + 1;
      end
      if (frames[id].pause_cycles > 0 && index < count - 1 &&
          (frames[id].pause_every > 0 ? (index + 1) % frames[id].pause_every == 0 : index == frames[id].pause_at)) begin
        repeat (frames[id].pause_cycles) idle_cycle(port);
      end
    end

    current_frame[port] = -1;
    repeat (frames[id].gap) idle_cycle(port);
  endtask

  task automatic mac_port_process(int port);
    @(posedge clk_mac);
    forever begin
      if (mac_queue[port].size() == 0) begin
        mac_busy[port] = 1'b0;
        idle_cycle(port);
      end else begin
        int id = mac_queue[port].pop_front();

        mac_busy[port] = 1'b1;
        mac_send(port, id);
        mac_busy[port] = mac_queue[port].size() != 0;
      end
    end
  endtask

  task automatic wait_ports_idle();
    while (mac_queue[0].size() != 0 || mac_queue[1].size() != 0 || mac_busy[0] || mac_busy[1]) begin
      @(posedge clk_mac);
    end
  endtask

  task automatic wait_port_idle(int port);
    while (mac_queue[port].size() != 0 || mac_busy[port]) @(posedge clk_mac);
  endtask
