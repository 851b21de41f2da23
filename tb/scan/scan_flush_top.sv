module scan_flush_top;

  logic clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shifter #(
    .CHAINS (16)
  ) shifter (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks on the shift clock, functional inputs held at 0, resets released
  txs_top top (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (clk),
    .cfg_rst_n     (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_valid     (1'b0),
    .ing_ready     (),
    .ing_tag       (15'd0),
    .ing_key_valid (4'd0),
    .ing_key_write (4'd0),
    .ing_key       (256'd0),
    .rb_in_valid   (1'b0),
    .rb_in_tag     (8'd0),
    .rb_in_data    (512'd0),
    .rb_out_valid  (),
    .rb_out_tag    (),
    .rb_out_data   (),
    .dsp_valid     (),
    .dsp_ready     (1'b0),
    .dsp_slot      (),
    .dsp_gen       (),
    .dsp_tag       (),
    .cmp_valid     (1'b0),
    .cmp_ready     (),
    .cmp_slot      (7'd0),
    .cmp_gen       (1'b0),
    .cmp_key_valid (4'd0),
    .cmp_status    (2'd0),
    .cmp_key       (256'd0),
    .cfg_req       (1'b0),
    .cfg_ack       (),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_rdata     ()
  );

endmodule
