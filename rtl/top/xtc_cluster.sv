// Four-lane crosstalk and reflection canceller cluster: receive macro, lanes and the top's own logic
module xtc_cluster (
  input  logic         rx_refclk,
  input  logic         rst_n,
  output logic [191:0] pcs_data,
  output logic [3:0]   pcs_valid,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic              macro_clk;
  logic              clk;
  logic              ring_clock;
  logic [767:0]      smp_data;
  logic [3:0]        smp_valid;

  logic              rst_n_lanes;
  logic              rst_n_clk;
  logic              ring_rst_n_clk;
  logic              rst_n_ring;
  logic              ring_rst_n_ring;

  logic [3:0]        sample_valid;
  logic              word_valid;
  logic              valid_mismatch;
  logic              scan_en_held;
  logic              scan_enable;

  logic [191:0]      dec_data;
  logic [3:0]        dec_valid;
  logic [95:0]       err_sign;
  logic [7:0][47:0]  agg_data;
  logic [7:0]        agg_valid;

  logic [4:0][7:0]   ring_data;
  logic [4:0]        ring_valid;

  logic [191:0]      decision_word;
  logic              write_valid;
  logic [5:0]        write_pointer;
  logic [5:0]        word_pointer;
  logic [6:0]        fill_count;
  logic [7:0][47:0]  aligned;
  logic [7:0]        active;
  logic [7:0]        copy_enable;
  logic [7:0][6:0]   copy_words;
  logic [7:0][4:0]   copy_offset;
  logic [7:0]        copy_delay_changed;
  logic [7:0][2:0]   crossbar_select;
  logic              search_start;
  logic [1:0]        search_victim;
  logic [1:0]        search_aggressor;
  logic [7:0]        search_base;
  logic [7:0]        search_steps;
  logic [9:0]        search_dwell;
  logic              search_busy;
  logic              search_done;
  logic [3:0]        peak_valid;
  logic [43:0]       peak_delay;
  logic [63:0]       peak_value;

  // receive macro and clocks
  rx_macro u_rx (
    .refclk    (rx_refclk),
    .clk_out   (macro_clk),
    .smp_data  (smp_data),
    .smp_valid (smp_valid)
  );

  xtc_clock_mux u_clk_mux (
    .clk_func    (macro_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk)
  );

  xtc_clock_mux u_ring_clk_mux (
    .clk_func    (ring_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (ring_clock)
  );

  // resets, each into both domains
  // The lanes take their clk reset from this synchronizer, so all four release in the same
  // cycle. The top's own logic waits two more cycles to match the lanes' synchronizers, and
  // the top and the lanes count their words from the same valid word.
  xtc_reset_sync u_rst_sync_lanes (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_lanes)
  );

  xtc_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n_lanes),
    .test_mode (test_mode),
    .rst_n_out (rst_n_clk)
  );

  xtc_reset_sync u_ring_rst_sync_clk (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_clk)
  );

  xtc_reset_sync u_rst_sync_ring (
    .clk       (ring_clock),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_ring)
  );

  xtc_reset_sync u_ring_rst_sync_ring (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_ring)
  );

  // scan enable
  // The test program changes scan_en up to 2.0 ns after a rising edge of scan_clk. It is taken at
  // the falling edge that follows, so the scan enables of every register and clock gate have half
  // a period to the next rising edge, and a capture pulse is still a rising edge and then a
  // falling edge. This register stays off the chains, and test_mode holds the enable low in
  // functional operation.
  always_ff @(negedge clk) begin
    scan_en_held <= scan_en;
  end

  assign scan_enable = test_mode && scan_en_held;

  // The samples are launched 355 ps after the rising edge, so their valids are taken on the falling edge.
  always_ff @(negedge clk) begin
    sample_valid <= smp_valid;
  end

  assign word_valid = (&sample_valid) && rst_n_clk;
  assign valid_mismatch = (|sample_valid) && !(&sample_valid);

  // lanes
  xtc_lane u_lane0 (
    .clk            (clk),
    .ring_clk       (ring_clock),
    .rst_n          (rst_n_lanes),
    .ring_rst_n     (ring_rst_n),
    .rx_data        (smp_data[191:0]),
    .rx_valid       (smp_valid[0]),
    .dec_data       (dec_data[47:0]),
    .dec_valid      (dec_valid[0]),
    .err_sign       (err_sign[23:0]),
    .err_valid      (),
    .agg_data       ({agg_data[1], agg_data[0]}),
    .agg_valid      (agg_valid[1:0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .scan_en        (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  xtc_lane u_lane1 (
    .clk            (clk),
    .ring_clk       (ring_clock),
    .rst_n          (rst_n_lanes),
    .ring_rst_n     (ring_rst_n),
    .rx_data        (smp_data[383:192]),
    .rx_valid       (smp_valid[1]),
    .dec_data       (dec_data[95:48]),
    .dec_valid      (dec_valid[1]),
    .err_sign       (err_sign[47:24]),
    .err_valid      (),
    .agg_data       ({agg_data[3], agg_data[2]}),
    .agg_valid      (agg_valid[3:2]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .scan_en        (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  xtc_lane u_lane2 (
    .clk            (clk),
    .ring_clk       (ring_clock),
    .rst_n          (rst_n_lanes),
    .ring_rst_n     (ring_rst_n),
    .rx_data        (smp_data[575:384]),
    .rx_valid       (smp_valid[2]),
    .dec_data       (dec_data[143:96]),
    .dec_valid      (dec_valid[2]),
    .err_sign       (err_sign[71:48]),
    .err_valid      (),
    .agg_data       ({agg_data[5], agg_data[4]}),
    .agg_valid      (agg_valid[5:4]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .scan_en        (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  xtc_lane u_lane3 (
    .clk            (clk),
    .ring_clk       (ring_clock),
    .rst_n          (rst_n_lanes),
    .ring_rst_n     (ring_rst_n),
    .rx_data        (smp_data[767:576]),
    .rx_valid       (smp_valid[3]),
    .dec_data       (dec_data[191:144]),
    .dec_valid      (dec_valid[3]),
    .err_sign       (err_sign[95:72]),
    .err_valid      (),
    .agg_data       ({agg_data[7], agg_data[6]}),
    .agg_valid      (agg_valid[7:6]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .scan_en        (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  assign ring_out_data = ring_data[4];
  assign ring_out_valid = ring_valid[4];

  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = 4'd0;

  // top logic
  top_ring u_ring (
    .ring_clk           (ring_clock),
    .ring_rst_n_ring    (ring_rst_n_ring),
    .rst_n_ring         (rst_n_ring),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_data[0]),
    .ring_out_valid     (ring_valid[0]),
    .clk                (clk),
    .rst_n_clk          (rst_n_clk),
    .ring_rst_n_clk     (ring_rst_n_clk),
    .scan_en            (scan_enable),
    .valid_mismatch     (valid_mismatch),
    .copy_enable        (copy_enable),
    .copy_words         (copy_words),
    .copy_offset        (copy_offset),
    .copy_delay_changed (copy_delay_changed),
    .crossbar_select    (crossbar_select),
    .search_start       (search_start),
    .search_victim      (search_victim),
    .search_aggressor   (search_aggressor),
    .search_base        (search_base),
    .search_steps       (search_steps),
    .search_dwell       (search_dwell),
    .search_busy        (search_busy),
    .search_done        (search_done),
    .peak_valid         (peak_valid),
    .peak_delay         (peak_delay),
    .peak_value         (peak_value)
  );

  top_history u_history (
    .clk                (clk),
    .rst_n              (rst_n_clk),
    .word_valid         (word_valid),
    .dec_data           (dec_data),
    .copy_enable        (copy_enable),
    .copy_words         (copy_words),
    .copy_offset        (copy_offset),
    .copy_delay_changed (copy_delay_changed),
    .decision_word      (decision_word),
    .write_valid        (write_valid),
    .write_pointer      (write_pointer),
    .word_pointer       (word_pointer),
    .fill_count         (fill_count),
    .aligned            (aligned),
    .active             (active)
  );

  top_crossbar u_crossbar (
    .aligned      (aligned),
    .active       (active),
    .select       (crossbar_select),
    .window       (agg_data),
    .window_valid (agg_valid)
  );

  top_xsearch u_xsearch (
    .clk             (clk),
    .rst_n           (rst_n_clk),
    .scan_en         (scan_enable),
    .word_valid      (word_valid),
    .word_pointer    (word_pointer),
    .fill_count      (fill_count),
    .write_valid     (write_valid),
    .write_pointer   (write_pointer),
    .decision_word   (decision_word),
    .err_sign        (err_sign),
    .start           (search_start),
    .start_victim    (search_victim),
    .start_aggressor (search_aggressor),
    .base            (search_base),
    .steps           (search_steps),
    .dwell           (search_dwell),
    .busy            (search_busy),
    .done            (search_done),
    .peak_valid      (peak_valid),
    .peak_delay      (peak_delay),
    .peak_value      (peak_value)
  );

  top_pcs u_pcs (
    .clk           (clk),
    .rst_n         (rst_n_clk),
    .decision_word (decision_word),
    .dec_valid     (dec_valid),
    .pcs_data      (pcs_data),
    .pcs_valid     (pcs_valid)
  );

endmodule
