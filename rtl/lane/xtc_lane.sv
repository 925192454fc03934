// Lane partition: cancels four reflection and two crosstalk echoes, slices 24 PAM4
// symbols a cycle, adapts the coefficients and searches for echo delays.
module xtc_lane #(
  parameter int REFLECTION_TAPS = 4
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [191:0] rx_data,
  input  logic         rx_valid,
  output logic [47:0]  dec_data,
  output logic         dec_valid,
  output logic [23:0]  err_sign,
  output logic         err_valid,
  input  logic [95:0]  agg_data,
  input  logic [1:0]   agg_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int TAPS = REFLECTION_TAPS + 2;

  logic rst_n_clk;
  logic rst_n_ring;
  logic ring_rst_n_clk;
  logic ring_rst_n_ring;

  logic [191:0] sample_data;
  logic         sample_valid;
  logic         word_valid_e1;
  logic         word_valid_e2;
  logic [5:0]   word_index;
  logic [6:0]   word_count;

  logic [7:0]   amp;
  logic [3:0]   lms_step;
  logic [TAPS-1:0] lms_freeze;
  logic [REFLECTION_TAPS*11-1:0] tap_delay;
  logic [REFLECTION_TAPS-1:0] tap_enable;
  logic [1:0]   xtap_enable;
  logic [7:0]   search_base;
  logic [7:0]   search_steps;
  logic [9:0]   search_dwell;
  logic         search_start;
  logic [TAPS-1:0] coefficient_load;
  logic [8:0]   coefficient_value;

  logic [REFLECTION_TAPS*48-1:0] tap_read_data;
  logic [REFLECTION_TAPS-1:0] tap_active;
  logic [REFLECTION_TAPS*5-1:0] tap_shift;
  logic [TAPS*48-1:0] window;
  logic [TAPS-1:0] window_active;
  logic [TAPS*9-1:0] coefficient;
  logic [TAPS*44-1:0] term;

  logic         search_read_enable;
  logic [5:0]   search_read_address;
  logic [47:0]  search_read_data;
  logic         search_busy;
  logic         search_done;
  logic [3:0]   peak_valid;
  logic [43:0]  peak_delay;
  logic [63:0]  peak_value;

  // each reset into both domains
  xtc_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_clk)
  );

  xtc_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_ring)
  );

  xtc_reset_sync u_ring_rst_clk (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_clk)
  );

  xtc_reset_sync u_ring_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_ring)
  );

  lane_input u_input (
    .clk          (clk),
    .rst_n_clk    (rst_n_clk),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .sample_data  (sample_data),
    .sample_valid (sample_valid)
  );

  lane_history #(
    .REFLECTION_TAPS (REFLECTION_TAPS)
  ) u_history (
    .clk                 (clk),
    .rst_n_clk           (rst_n_clk),
    .sample_valid        (sample_valid),
    .tap_delay           (tap_delay),
    .tap_enable          (tap_enable),
    .decision_valid      (dec_valid),
    .decision_data       (dec_data),
    .search_read_enable  (search_read_enable),
    .search_read_address (search_read_address),
    .word_index          (word_index),
    .word_count          (word_count),
    .tap_read_data       (tap_read_data),
    .tap_active          (tap_active),
    .tap_shift           (tap_shift),
    .search_read_data    (search_read_data)
  );

  lane_align #(
    .REFLECTION_TAPS (REFLECTION_TAPS)
  ) u_align (
    .clk           (clk),
    .word_valid    (word_valid_e1),
    .tap_read_data (tap_read_data),
    .tap_active    (tap_active),
    .tap_shift     (tap_shift),
    .agg_data      (agg_data),
    .agg_valid     (agg_valid),
    .xtap_enable   (xtap_enable),
    .window        (window),
    .window_active (window_active)
  );

  lane_cancel #(
    .TAPS (TAPS)
  ) u_cancel (
    .clk                (clk),
    .rst_n_clk          (rst_n_clk),
    .sample_data        (sample_data),
    .sample_valid       (sample_valid),
    .window             (window),
    .window_active      (window_active),
    .term               (term),
    .amp                (amp),
    .word_valid_e1      (word_valid_e1),
    .word_valid_e2      (word_valid_e2),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .err_sign           (err_sign),
    .err_valid          (err_valid)
  );

  lane_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk                (clk),
    .rst_n_clk          (rst_n_clk),
    .scan_en            (scan_en),
    .word_valid_e2      (word_valid_e2),
    .window             (window),
    .window_active      (window_active),
    .err_sign           (err_sign),
    .freeze             (lms_freeze),
    .step               (lms_step),
    .load               (coefficient_load),
    .load_value         (coefficient_value),
    .coefficient        (coefficient),
    .term               (term)
  );

  lane_search u_search (
    .clk          (clk),
    .rst_n_clk    (rst_n_clk),
    .scan_en      (scan_en),
    .start        (search_start),
    .base         (search_base),
    .steps        (search_steps),
    .dwell        (search_dwell),
    .word_valid   (sample_valid),
    .word_index   (word_index),
    .word_count   (word_count),
    .read_enable  (search_read_enable),
    .read_address (search_read_address),
    .read_data    (search_read_data),
    .err_sign     (err_sign),
    .busy         (search_busy),
    .done         (search_done),
    .peak_valid   (peak_valid),
    .peak_delay   (peak_delay),
    .peak_value   (peak_value)
  );

  lane_ring #(
    .REFLECTION_TAPS (REFLECTION_TAPS)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n_ring   (ring_rst_n_ring),
    .rst_n_ring        (rst_n_ring),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .clk               (clk),
    .rst_n_clk         (rst_n_clk),
    .ring_rst_n_clk    (ring_rst_n_clk),
    .scan_en           (scan_en),
    .amp               (amp),
    .lms_step          (lms_step),
    .lms_freeze        (lms_freeze),
    .tap_delay         (tap_delay),
    .tap_enable        (tap_enable),
    .xtap_enable       (xtap_enable),
    .search_base       (search_base),
    .search_steps      (search_steps),
    .search_dwell      (search_dwell),
    .search_start      (search_start),
    .coefficient_load  (coefficient_load),
    .coefficient_value (coefficient_value),
    .coefficient       (coefficient),
    .search_busy       (search_busy),
    .search_done       (search_done),
    .peak_valid        (peak_valid),
    .peak_delay        (peak_delay),
    .peak_value        (peak_value)
  );

  // chains are stitched in layout
  assign scan_out = 4'd0;

endmodule
