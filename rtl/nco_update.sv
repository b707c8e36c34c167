// NCO update of one calendar visit: fill, slip test, new read pointer and phase
module nco_update (
  input  logic        ds3,
  input  logic        seed,
  input  logic [12:0] read_pointer,
  input  logic [17:0] phase,
  input  logic        running,
  input  logic [19:0] freq,
  input  logic [9:0]  write_pointer,
  output logic [12:0] next_read_pointer,
  output logic [17:0] next_phase,
  output logic        next_running,
  output logic [12:0] fill,
  output logic        underflow,
  output logic        overflow,
  output logic [1:0]  count
);

  // Fill of a 256-bit or 7,168-bit ring
  logic [7:0]  fill_short;
  logic [13:0] fill_long_raw;
  logic [12:0] fill_long;

  assign fill_short = {write_pointer[4:0], 3'b000} - read_pointer[7:0];
  assign fill_long_raw = {1'b0, write_pointer, 3'b000} - {1'b0, read_pointer};

  // A negative difference takes the ring size 7168 = 7 * 1024, which only
  // touches bits 12:10.
  assign fill_long = fill_long_raw[13] ? {fill_long_raw[12:10] - 3'd1, fill_long_raw[9:0]} : fill_long_raw[12:0];

  assign fill = ds3 ? fill_long : {5'd0, fill_short};

  // Level tests
  logic half_full;
  logic too_full;
  logic [1:0] fill_low;
  logic fill_below_four;

  assign half_full = ds3 ? (fill_long >= 13'd3584) : fill_short[7];
  assign too_full = ds3 ? (fill_long > 13'd7152) : (fill_short > 8'd240);
  assign fill_low = ds3 ? fill_long[1:0] : fill_short[1:0];
  assign fill_below_four = ds3 ? (fill_long[12:2] == 11'd0) : (fill_short[7:2] == 6'd0);

  // Phase accumulator
  logic [19:0] sum;
  logic [1:0]  due;

  assign sum = {2'b00, phase} + freq;
  assign due = sum[19:18];

  // Read pointer advanced by 0 to 3 bits, all four formed ahead of the sum
  logic [12:0] step [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [12:0] long_step;
      long_step = read_pointer + 13'(i);
      if (!ds3) begin
        step[i] = {5'd0, read_pointer[7:0] + 8'(i)};
      end else if (long_step[12:10] == 3'b111) begin
        step[i] = {3'b000, long_step[9:0]};
      end else begin
        step[i] = long_step;
      end
    end
  end

  // Recentre target, half a ring behind the write pointer
  logic [12:0] seed_pointer;
  logic [9:0]  recentred_word;
  logic [12:0] recentred;

  assign seed_pointer = ds3 ? {write_pointer, 3'b000} : {5'd0, write_pointer[4:0], 3'b000};
  assign recentred_word = (write_pointer >= 10'd448) ? write_pointer - 10'd448 : write_pointer + 10'd448;
  assign recentred = ds3 ? {recentred_word, 3'b000} : {5'd0, ~write_pointer[4], write_pointer[3:0], 3'b000};

  // Slip test
  logic short_of_bits;
  logic slip;

  assign short_of_bits = fill_below_four && (due > fill_low);
  assign underflow = !seed && running && short_of_bits;
  assign overflow = !seed && running && too_full;
  assign slip = short_of_bits || too_full;

  // New state
  always_comb begin
    if (seed) begin
      next_read_pointer = seed_pointer;
      next_phase = 18'd0;
      next_running = 1'b0;
      count = 2'd0;
    end else if (!running) begin
      next_read_pointer = read_pointer;
      next_phase = phase;
      next_running = half_full;
      count = 2'd0;
    end else if (slip) begin
      next_read_pointer = recentred;
      next_phase = phase;
      next_running = 1'b1;
      count = 2'd0;
    end else begin
      next_read_pointer = step[due];
      next_phase = sum[17:0];
      next_running = 1'b1;
      count = due;
    end
  end

endmodule
