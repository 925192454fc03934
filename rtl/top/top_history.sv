// Aggressor copies for the crosstalk taps. Copy c keeps lane c / 2's decision words in its own
// memory and works like a reflection tap on the common valid: it reads at c+1, aligns at c+2 and
// writes the registered decision word at c+8. A copy is active for a word when it is enabled, its
// delay is in range, its history is full and the previous word was read at the same delay.
module top_history (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_valid,
  input  logic [191:0]     dec_data,
  input  logic [7:0]       copy_enable,
  input  logic [7:0][6:0]  copy_words,
  input  logic [7:0][4:0]  copy_offset,
  input  logic [7:0]       copy_delay_changed,
  output logic [191:0]     decision_word,
  output logic             write_valid,
  output logic [5:0]       write_pointer,
  output logic [5:0]       word_pointer,
  output logic [6:0]       fill_count,
  output logic [7:0][47:0] aligned,
  output logic [7:0]       active
);

  // common valid from c+1 to c+7
  logic [6:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:0], word_valid};
    end
  end

  assign write_valid = valid_pipe[6];

  // word index of the next read, and words seen since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pointer <= '0;
      fill_count <= '0;
    end else if (word_valid) begin
      word_pointer <= word_pointer + 6'd1;
      if (!(&fill_count)) begin
        fill_count <= fill_count + 7'd1;
      end
    end
  end

  // top input register and write pointer
  always_ff @(posedge clk) begin
    decision_word <= dec_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_copy
    localparam int LANE = copy / 2;

    logic        in_range;
    logic        fill_ok;
    logic        primed;
    logic        read_enable;
    logic [5:0]  read_address;
    logic [47:0] read_data;
    logic [47:0] previous_word;
    logic [4:0]  read_offset;
    logic        read_active;
    logic [95:0] window;
    logic [95:0] shifted;

    // 264 to 1559 UI
    assign in_range = (copy_words[copy] >= 7'd11) && (copy_words[copy] <= 7'd64);
    assign fill_ok = fill_count > copy_words[copy];

    // An out-of-range delay issues no read, because it could meet a write of the same address.
    assign read_enable = word_valid && in_range;
    assign read_address = word_pointer - copy_words[copy][5:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        primed <= 1'b0;
      end else if (copy_delay_changed[copy]) begin
        primed <= 1'b0;
      end else if (word_valid) begin
        primed <= 1'b1;
      end
    end

    // read stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_active <= 1'b0;
      end else begin
        read_active <= read_enable && copy_enable[copy] && fill_ok && primed;
      end
    end

    always_ff @(posedge clk) begin
      read_offset <= copy_offset[copy];
    end

    xtc_history_ram #(
      .WIDTH (48)
    ) u_ram (
      .clk   (clk),
      .wen   (write_valid),
      .waddr (write_pointer),
      .wdata (decision_word[48*LANE +: 48]),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_data)
    );

    // align stage
    always_ff @(posedge clk) begin
      if (valid_pipe[0]) begin
        previous_word <= read_data;
      end
    end

    assign window = {read_data, previous_word};
    assign shifted = window << (2 * read_offset);

    always_ff @(posedge clk) begin
      aligned[copy] <= shifted[95:48];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[copy] <= 1'b0;
      end else begin
        active[copy] <= read_active;
      end
    end
  end

endmodule
