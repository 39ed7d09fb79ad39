// Test top for the hand-off views, a few parent registers around cupola_ssu
// The block's clock pins have ports of their own, so that a timing session
// can clock them ahead of the parent registers, as the parent's tree must.
module cupola_ssu_parent (
  input        clk,
  input        pclk,
  input        ssu_clk,
  input        ssu_pclk,
  input        presetn,
  input  [4:0] core_in,
  input  [1:0] apb_in,
  output [3:0] core_out,
  output [1:0] apb_out
);

  wire         rst_n;
  wire         tw_valid;
  wire         tw_ready;
  wire [63:0]  ix_data;
  wire         rc_valid;
  wire         st_credit;
  wire [5:0]   ak_id;
  wire         st_valid;
  wire [511:0] st_data;
  wire         apb_psel;
  wire [11:0]  apb_paddr;
  wire         apb_pready;
  wire [31:0]  apb_prdata;

  // Core clock, west edge
  DFFHQNx1_ASAP7_75t_R launch_tw_valid   (.CLK(clk), .D(core_in[0]), .QN(tw_valid));
  DFFHQNx1_ASAP7_75t_R launch_ix_data    (.CLK(clk), .D(core_in[1]), .QN(ix_data[0]));
  DFFHQNx1_ASAP7_75t_R capture_tw_ready  (.CLK(clk), .D(tw_ready), .QN(core_out[0]));
  DFFHQNx1_ASAP7_75t_R capture_rc_valid  (.CLK(clk), .D(rc_valid), .QN(core_out[1]));

  // Core clock, east edge
  DFFHQNx1_ASAP7_75t_R launch_st_credit  (.CLK(clk), .D(core_in[2]), .QN(st_credit));
  DFFHQNx1_ASAP7_75t_R launch_ak_id      (.CLK(clk), .D(core_in[3]), .QN(ak_id[0]));
  DFFHQNx1_ASAP7_75t_R capture_st_valid  (.CLK(clk), .D(st_valid), .QN(core_out[2]));
  DFFHQNx1_ASAP7_75t_R capture_st_data   (.CLK(clk), .D(st_data[511]), .QN(core_out[3]));

  // Core reset, released by a parent register
  DFFHQNx1_ASAP7_75t_R launch_rst_n      (.CLK(clk), .D(core_in[4]), .QN(rst_n));

  // APB clock, north edge
  DFFHQNx1_ASAP7_75t_R launch_apb_psel   (.CLK(pclk), .D(apb_in[0]), .QN(apb_psel));
  DFFHQNx1_ASAP7_75t_R launch_apb_paddr  (.CLK(pclk), .D(apb_in[1]), .QN(apb_paddr[2]));
  DFFHQNx1_ASAP7_75t_R capture_apb_pready (.CLK(pclk), .D(apb_pready), .QN(apb_out[0]));
  DFFHQNx1_ASAP7_75t_R capture_apb_prdata (.CLK(pclk), .D(apb_prdata[4]), .QN(apb_out[1]));

  cupola_ssu u_ssu (
    .clk        (ssu_clk),
    .rst_n      (rst_n),
    .pclk       (ssu_pclk),
    .presetn    (presetn),
    .tw_valid   (tw_valid),
    .tw_ready   (tw_ready),
    .ix_data    (ix_data),
    .rc_valid   (rc_valid),
    .st_credit  (st_credit),
    .ak_id      (ak_id),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .apb_psel   (apb_psel),
    .apb_paddr  (apb_paddr),
    .apb_pready (apb_pready),
    .apb_prdata (apb_prdata)
  );

endmodule
