// Scan-enable check, bad netlist
module scan_enable_bad (clk, scan_en, scan_in, d, q, rd);
  input clk;
  input scan_en;
  input scan_in;
  input [3:0] d;
  output [3:0] q;
  output [127:0] rd;
  wire se_buffered;
  wire se_inverted;
  wire tied_low;
  wire gated_clk;
  wire macro_enable;
  wire macro_clk;
  wire loose_clk;
  wire [3:0] chain;

  // Good: scan_en through a buffer
  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buffered));
  SDFHx1_ASAP7_75t_R good_flop (.CLK(clk), .D(d[0]), .SI(scan_in), .SE(se_buffered), .QN(chain[0]));

  // Bad: SE tied low
  TIELOx1_ASAP7_75t_R tie (.L(tied_low));
  SDFHx1_ASAP7_75t_R tied_flop (.CLK(clk), .D(d[1]), .SI(chain[0]), .SE(tied_low), .QN(chain[1]));

  // Bad: SE from an odd number of inverters
  INVx1_ASAP7_75t_R se_inverter (.A(scan_en), .Y(se_inverted));
  SDFHx1_ASAP7_75t_R inverted_flop (.CLK(clk), .D(d[2]), .SI(chain[1]), .SE(se_inverted), .QN(chain[2]));

  // Bad: a register's clock gate whose test enable is a constant
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(d[3]), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R gated_flop (.CLK(gated_clk), .D(d[3]), .SI(chain[2]), .SE(scan_en), .QN(chain[3]));

  // Good: a macro's clock gate that scan_en stops
  AND2x2_ASAP7_75t_R stop (.A(d[0]), .B(se_inverted), .Y(macro_enable));
  ICGx1_ASAP7_75t_R macro_gate (.CLK(clk), .ENA(macro_enable), .SE(tied_low), .GCLK(macro_clk));
  fakeram_256x64 good_macro (.clk(macro_clk), .ce_in(d[1]), .we_in(d[2]), .addr_in(), .wd_in(), .rd_out(rd[63:0]));

  // Bad: a macro's clock gate that keeps running while shifting
  ICGx1_ASAP7_75t_R loose_gate (.CLK(clk), .ENA(d[1]), .SE(tied_low), .GCLK(loose_clk));
  fakeram_256x64 loose_macro (.clk(loose_clk), .ce_in(d[1]), .we_in(d[2]), .addr_in(), .wd_in(), .rd_out(rd[127:64]));

  assign q = chain;
endmodule
