// Small top for the hand-off test: the block and a few cells on its pins

module acb_top ();
  wire [1279:0] drain_data;
  wire [1279:0] psum_data;

  wire drain_0_inverted, drain_0_buffered;
  wire drain_1_inverted, drain_1_buffered;
  wire drain_2_inverted, drain_2_buffered;
  wire drain_3_inverted, drain_3_buffered;
  wire drain_4_inverted, drain_4_buffered;
  wire drain_5_inverted, drain_5_buffered;
  wire drain_6_inverted, drain_6_buffered;
  wire drain_7_inverted, drain_7_buffered;
  wire drain_8_inverted, drain_8_buffered;
  wire drain_9_inverted, drain_9_buffered;
  wire psum_0_seed, psum_0_source;
  wire psum_1_seed, psum_1_source;
  wire psum_2_seed, psum_2_source;
  wire psum_3_seed, psum_3_source;
  wire psum_4_seed, psum_4_source;

  acb u_acb (.drain_data(drain_data), .psum_data(psum_data));

  // drain pins on the notch's edges
  INVx1_ASAP7_75t_R u_drain_0_inverter (.A(drain_data[0]), .Y(drain_0_inverted));
  BUFx2_ASAP7_75t_R u_drain_0_buffer (.A(drain_0_inverted), .Y(drain_0_buffered));
  INVx1_ASAP7_75t_R u_drain_1_inverter (.A(drain_data[128]), .Y(drain_1_inverted));
  BUFx2_ASAP7_75t_R u_drain_1_buffer (.A(drain_1_inverted), .Y(drain_1_buffered));
  INVx1_ASAP7_75t_R u_drain_2_inverter (.A(drain_data[256]), .Y(drain_2_inverted));
  BUFx2_ASAP7_75t_R u_drain_2_buffer (.A(drain_2_inverted), .Y(drain_2_buffered));
  INVx1_ASAP7_75t_R u_drain_3_inverter (.A(drain_data[384]), .Y(drain_3_inverted));
  BUFx2_ASAP7_75t_R u_drain_3_buffer (.A(drain_3_inverted), .Y(drain_3_buffered));
  INVx1_ASAP7_75t_R u_drain_4_inverter (.A(drain_data[512]), .Y(drain_4_inverted));
  BUFx2_ASAP7_75t_R u_drain_4_buffer (.A(drain_4_inverted), .Y(drain_4_buffered));
  INVx1_ASAP7_75t_R u_drain_5_inverter (.A(drain_data[640]), .Y(drain_5_inverted));
  BUFx2_ASAP7_75t_R u_drain_5_buffer (.A(drain_5_inverted), .Y(drain_5_buffered));
  INVx1_ASAP7_75t_R u_drain_6_inverter (.A(drain_data[896]), .Y(drain_6_inverted));
  BUFx2_ASAP7_75t_R u_drain_6_buffer (.A(drain_6_inverted), .Y(drain_6_buffered));
  INVx1_ASAP7_75t_R u_drain_7_inverter (.A(drain_data[1024]), .Y(drain_7_inverted));
  BUFx2_ASAP7_75t_R u_drain_7_buffer (.A(drain_7_inverted), .Y(drain_7_buffered));
  INVx1_ASAP7_75t_R u_drain_8_inverter (.A(drain_data[1152]), .Y(drain_8_inverted));
  BUFx2_ASAP7_75t_R u_drain_8_buffer (.A(drain_8_inverted), .Y(drain_8_buffered));
  INVx1_ASAP7_75t_R u_drain_9_inverter (.A(drain_data[1216]), .Y(drain_9_inverted));
  BUFx2_ASAP7_75t_R u_drain_9_buffer (.A(drain_9_inverted), .Y(drain_9_buffered));

  // psum pins on the west edge
  INVx1_ASAP7_75t_R u_psum_0_inverter (.A(psum_0_seed), .Y(psum_0_source));
  BUFx2_ASAP7_75t_R u_psum_0_buffer (.A(psum_0_source), .Y(psum_data[0]));
  INVx1_ASAP7_75t_R u_psum_1_inverter (.A(psum_1_seed), .Y(psum_1_source));
  BUFx2_ASAP7_75t_R u_psum_1_buffer (.A(psum_1_source), .Y(psum_data[320]));
  INVx1_ASAP7_75t_R u_psum_2_inverter (.A(psum_2_seed), .Y(psum_2_source));
  BUFx2_ASAP7_75t_R u_psum_2_buffer (.A(psum_2_source), .Y(psum_data[640]));
  INVx1_ASAP7_75t_R u_psum_3_inverter (.A(psum_3_seed), .Y(psum_3_source));
  BUFx2_ASAP7_75t_R u_psum_3_buffer (.A(psum_3_source), .Y(psum_data[960]));
  INVx1_ASAP7_75t_R u_psum_4_inverter (.A(psum_4_seed), .Y(psum_4_source));
  BUFx2_ASAP7_75t_R u_psum_4_buffer (.A(psum_4_source), .Y(psum_data[1279]));
endmodule
