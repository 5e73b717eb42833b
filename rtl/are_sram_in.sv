// Child SRAM with its port select, where a combiner read goes before an ingress write
module are_sram_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic access;
  logic macro_clock;

  assign access = read_enable | write_request;

  are_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (access),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (macro_clock)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (access),
    .we_in   (write_request & ~read_enable),
    .addr_in (read_enable ? read_address : write_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
