module fcrx_trace;

  // Cycles count from the first release of each reset port and go on through later resets,
  // so that a line's cycle number is unique within the run.
  longint core_cycle = 0;
  longint reg_cycle = 0;
  bit     core_started = 1'b0;
  bit     reg_started = 1'b0;
  int     trace_file = 0;

  logic        last_ack;
  logic        last_error;
  logic [31:0] last_rdata;

  initial begin
    string path;

    if ($value$plusargs("trace=%s", path)) begin
      trace_file = $fopen(path, "w");
      if (trace_file == 0) $fatal(1, "trace: cannot open %s", path);
    end
  end

  // FABRIC BEATS
  initial begin
    @(negedge fcrx_tb.dut.rst_core_n);
    @(posedge fcrx_tb.dut.rst_core_n);
    core_started = 1'b1;
  end

  // A beat whose valid or ready is unknown is written too, so that it shows in the compare.
  always @(posedge fcrx_tb.dut.clk_core) begin
    if (core_started) core_cycle++;
    if (trace_file != 0 && (fcrx_tb.dut.fab_valid && fcrx_tb.dut.fab_ready) !== 1'b0) begin
      $fdisplay(trace_file, "fab %0d data %h keep %h first %b last %b queue %h marker %b error %h",
                core_cycle, fcrx_tb.dut.fab_data, fcrx_tb.dut.fab_keep, fcrx_tb.dut.fab_first,
                fcrx_tb.dut.fab_last, fcrx_tb.dut.fab_queue, fcrx_tb.dut.fab_marker, fcrx_tb.dut.fab_error);
    end
  end

  // REGISTER RESPONSES
  // A line is written on every clk_reg edge at which the acknowledge, the error flag or the
  // read data differ from the edge before, which takes in both phases of the handshake.
  initial begin
    @(negedge fcrx_tb.dut.rst_reg_n);
    @(posedge fcrx_tb.dut.rst_reg_n);
    reg_started = 1'b1;
  end

  always @(posedge fcrx_tb.dut.clk_reg) begin
    if (reg_started) reg_cycle++;
    if (trace_file != 0 && {fcrx_tb.dut.reg_ack, fcrx_tb.dut.reg_error, fcrx_tb.dut.reg_rdata}
                           !== {last_ack, last_error, last_rdata}) begin
      $fdisplay(trace_file, "reg %0d ack %b error %b rdata %h", reg_cycle, fcrx_tb.dut.reg_ack,
                fcrx_tb.dut.reg_error, fcrx_tb.dut.reg_rdata);
    end
    last_ack = fcrx_tb.dut.reg_ack;
    last_error = fcrx_tb.dut.reg_error;
    last_rdata = fcrx_tb.dut.reg_rdata;
  end

  // END OF RUN
  final begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end core %0d reg %0d time %0.3f ns", core_cycle, reg_cycle, $realtime);
      $fclose(trace_file);
    end
  end

endmodule
