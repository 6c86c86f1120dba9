module fcrx_tb;
  import fcrx_pkg::*;

  // CLOCKS AND RESETS
  real core_period = 8.695;                    // replaced by +period_ns
  real mac_period = 9.411;
  real reg_period = 20.0;
  real mac_stretch = 0.0;                      // added once to the next low phase of clk_mac

  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;                     // fall just after time 0, so that the resets act at once
  logic rst_mac_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // MAC PORTS
  logic        mac_valid [2];
  logic [63:0] mac_data [2];
  logic [7:0]  mac_keep [2];
  logic [2:0]  mac_sof [2];
  logic [2:0]  mac_eof [2];
  logic        mac_crc_ok [2];

  // FABRIC STREAM
  logic         fab_valid;
  logic         fab_ready = 1'b0;
  logic [127:0] fab_data;
  logic [15:0]  fab_keep;
  logic         fab_first;
  logic         fab_last;
  logic [3:0]   fab_queue;
  logic         fab_marker;
  logic [2:0]   fab_error;

  // REGISTER PORT
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // SCAN
  logic       test_mode = 1'b0;
  logic [7:0] scan_out;

  fcrx dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_mac     (clk_mac),
    .rst_mac_n   (rst_mac_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .mac0_valid  (mac_valid[0]),
    .mac0_data   (mac_data[0]),
    .mac0_keep   (mac_keep[0]),
    .mac0_sof    (mac_sof[0]),
    .mac0_eof    (mac_eof[0]),
    .mac0_crc_ok (mac_crc_ok[0]),
    .mac1_valid  (mac_valid[1]),
    .mac1_data   (mac_data[1]),
    .mac1_keep   (mac_keep[1]),
    .mac1_sof    (mac_sof[1]),
    .mac1_eof    (mac_eof[1]),
    .mac1_crc_ok (mac_crc_ok[1]),
    .fab_valid   (fab_valid),
    .fab_ready   (fab_ready),
    .fab_data    (fab_data),
    .fab_keep    (fab_keep),
    .fab_first   (fab_first),
    .fab_last    (fab_last),
    .fab_queue   (fab_queue),
    .fab_marker  (fab_marker),
    .fab_error   (fab_error),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  `include "bench_common.svh"
  `include "bench_frames.svh"
  `include "bench_mac.svh"
  `include "bench_fabric.svh"
  `include "bench_registers.svh"
  `include "bench_cases.svh"
  `include "bench_vectors.svh"

  // CLOCK GENERATORS
  // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(mac_period / 3.0);
    forever begin
      clk_mac = 1'b1;
      #(mac_period / 2.0);
      clk_mac = 1'b0;
      #(mac_period / 2.0 + mac_stretch);
      mac_stretch = 0.0;
    end
  end

  initial begin
    #(reg_period / 7.0);
    forever begin
      #(reg_period / 2.0) clk_reg = ~clk_reg;
    end
  end

  // RUN SELECTION
  // Each run is a process of its own, which keeps the simulator's code for each one small.
  string test_name = "";
  bit    started = 1'b0;

  initial begin
    bench_start();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    run_name = test_name;
    $display("BENCH run %s, core period %.3f ns", test_name, core_period);
    started = 1'b1;
    if (!(test_name inside {"workload", "overload", "overload_one", "latency", "migrate", "park", "reset", "errors",
                            "registers", "model", "vectors"})) begin
      fail($sformatf("unknown test %s", test_name));
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "overload" || test_name == "overload_one") begin
      run_overload(test_name == "overload_one");
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "migrate") begin
      run_migrate();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "park") begin
      run_park();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset") begin
      run_reset();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      run_errors();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      run_registers();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "model") begin
      run_model();
      bench_finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "vectors") begin
      run_vectors();
      bench_finish();
    end
  end

endmodule
