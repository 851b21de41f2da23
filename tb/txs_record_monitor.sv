module txs_record_monitor
  import txs_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic rb_in_valid,
  input logic [7:0] rb_in_tag,
  input logic [511:0] rb_in_data,
  input logic rb_out_valid,
  input logic [7:0] rb_out_tag,
  input logic [511:0] rb_out_data
);

  // a word leaves in the sample RECORD_LATENCY edges after the one that took it
  localparam int DEPTH = RECORD_LATENCY;

  typedef struct {
    bit valid;
    bit [7:0] tag;
    bit [511:0] data;
    int run;
  } sample_t;

  bit checking = 0;
  sample_t history [DEPTH];
  int run = 0;
  bit have_last = 0;
  bit [7:0] last_tag = 0;
  bit [511:0] last_data = 0;
  longint words_in = 0;
  longint words_out = 0;
  int earliest_after_reset = 1000;
  int mismatches = 0;
  int open_edges = 0;
  longint idle_words_out = 0;

  initial begin
    for (int age = 0; age < DEPTH; age++) begin
      history[age] = '{1'b0, 8'b0, 512'b0, 0};
    end
  end

  // the first few mismatches are printed, so that one fault does not hide the others
  function automatic void mismatch(string message);
    mismatches++;
    if (mismatches <= 3) begin
      fail(message);
    end
  endfunction

  function automatic void summarize();
    if (mismatches > 3) begin
      fail($sformatf("%0d further record bus mismatches", mismatches - 3));
    end
  endfunction

  always @(negedge rst_n) begin
    run = 0;
    have_last = 0;
    #0.005;
    if (checking && !rst_n && rb_out_valid) begin
      fail("rb_out_valid not gated by the reset");
    end
  end

  realtime edge_time = 0;
  realtime reset_change_time = 0;

  always @(posedge rst_n or negedge rst_n) begin
    reset_change_time = $realtime;
  end

  always @(rb_out_valid or rb_out_tag or rb_out_data) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (checking && changed != edge_time && changed != reset_change_time) begin
      mismatch("record bus output changed between clock edges");
    end
  end

  always @(posedge clk) begin
    sample_t oldest;
    edge_time = $realtime;
    if (rst_n) begin
      run++;
    end
    else begin
      run = 0;
    end
    oldest = history[DEPTH - 1];

    if (checking) begin
      if (!rst_n && rb_out_valid) begin
        mismatch("rb_out_valid high at an edge in reset");
      end
      else if (rb_out_valid) begin
        if (!oldest.valid || oldest.run == 0) begin
          mismatch($sformatf("rb_out_valid with no word taken %0d cycles before", RECORD_LATENCY));
        end
        else if (run != oldest.run + DEPTH) begin
          mismatch("record word taken before a reset left the bus after it");
        end
        else if (rb_out_tag != oldest.tag || rb_out_data != oldest.data) begin
          mismatch($sformatf("record word out of order or corrupted: tag %h, expected %h, data bits %h",
                         rb_out_tag, oldest.tag, rb_out_data ^ oldest.data));
        end
        else begin
          words_out++;
          if (oldest.run <= RECORD_GRACE && oldest.run < earliest_after_reset) begin
            earliest_after_reset = oldest.run;
          end
        end
        have_last = 1;
        last_tag = rb_out_tag;
        last_data = rb_out_data;
      end
      else begin
        if (oldest.valid && oldest.run > RECORD_GRACE && run == oldest.run + DEPTH) begin
          mismatch($sformatf("record word with tag %h lost: rb_out_valid low %0d cycles after it was taken",
                         oldest.tag, RECORD_LATENCY));
        end
        if (open_edges > 0) begin
          have_last = 0;
        end
        else if (rst_n && have_last && (rb_out_tag != last_tag || rb_out_data != last_data)) begin
          mismatch("rb_out_tag or rb_out_data changed while rb_out_valid is low");
          last_tag = rb_out_tag;
          last_data = rb_out_data;
        end
      end

      // clock gates held open: every sample comes out, valid or not
      if (open_edges > DEPTH && rst_n && oldest.run > 0 && run == oldest.run + DEPTH && !oldest.valid) begin
        if (rb_out_tag != oldest.tag || rb_out_data != oldest.data) begin
          mismatch($sformatf("with test_mode at 1, idle sample not passed: tag %h, expected %h, data bits %h",
                         rb_out_tag, oldest.tag, rb_out_data ^ oldest.data));
        end
        else begin
          idle_words_out++;
        end
      end
    end

    open_edges = test_mode ? open_edges + 1 : 0;

    for (int age = DEPTH - 1; age > 0; age--) begin
      history[age] = history[age - 1];
    end
    history[0] = '{rb_in_valid && rst_n, rb_in_tag, rb_in_data, run};
    if (rb_in_valid && rst_n) begin
      words_in++;
    end
  end

endmodule
