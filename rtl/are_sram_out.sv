// Output SRAM for one half of the result rows, where a combiner write goes before an egress read
module are_sram_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic access;
  logic macro_clock;

  assign access = write_enable | read_request;

  are_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (access),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
