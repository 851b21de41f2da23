module scan_flush_bank;

  logic clk;
  logic test_mode;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_shifter #(
    .CHAINS (2)
  ) shifter (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // functional inputs held at 0, reset released
  txs_bank bank (
    .clk          (clk),
    .rst_n        (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .app_valid    (1'b0),
    .app_key      (64'd0),
    .app_bucket   (7'd0),
    .app_slot     (7'd0),
    .app_write    (1'b0),
    .app_credit   (),
    .rel_valid    (1'b0),
    .rel_key      (64'd0),
    .rel_bucket   (7'd0),
    .rel_credit   (),
    .gnt_valid    (),
    .gnt_slot     (),
    .rel_error    (),
    .swept        (),
    .rb_in_valid  (1'b0),
    .rb_in_tag    (4'd0),
    .rb_in_data   (256'd0),
    .rb_out_valid (),
    .rb_out_tag   (),
    .rb_out_data  ()
  );

endmodule
