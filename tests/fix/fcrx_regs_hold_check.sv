// Checks that each side of the register port samples only fields held still for it.
module fcrx_regs_hold_check (
  input logic        clk_core,
  input logic        clk_reg,
  input logic        rst_core_n,
  input logic        rst_reg_n,
  input logic        request,
  input logic        request_sync,
  input logic        core_up_sync,
  input logic        core_ack_sync,
  input logic        hold_write,
  input logic [11:0] hold_addr,
  input logic [31:0] hold_wdata,
  input logic [31:0] result_data,
  input logic        result_error
);

  // REQUEST FIELDS IN THE CORE
  // The core may start an access at any edge at which it sees the request.
  request_fields_held : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !request_sync || $stable({hold_write, hold_addr, hold_wdata})
  ) else $error("HOLD CHECK request fields changed while the core saw the request");

  // RESULT IN THE REGISTER CLOCK
  // The register side may take the result at any edge at which it sees the acknowledge.
  result_held : assert property (
    @(posedge clk_reg) disable iff (!rst_reg_n)
    !(request && core_up_sync && core_ack_sync) || $stable({result_data, result_error})
  ) else $error("HOLD CHECK result changed while the register side saw the acknowledge");

endmodule

bind fcrx_regs fcrx_regs_hold_check u_hold_check (.*);
