// Loop filter. Once per frame it sweeps the slots with a stride coprime with
// SLOTS, so that each job's visit record arrives just as the previous job
// has finished. A job reads the entry's loop_ram word, runs the leak and the
// proportional-integral update in seven steps, and writes loop_ram and
// nco_freq. Seeds and the initialization sweep use the same
// ports in cycles where no job holds an entry.
module loop_filter #(
  parameter int SLOTS = 128
) (
  input  logic               clk,
  input  logic               rst_n,

  // Initialization
  input  logic               init_busy,
  input  logic [8:0]         init_addr,

  input  logic               seed_request,
  input  logic [6:0]         seed_entry,
  input  logic [1:0]         seed_type,
  output logic               seed_ack,

  // Visit record
  input  logic               visit_valid,
  input  logic [6:0]         visit_slot,
  input  logic [6:0]         visit_entry,
  input  logic [1:0]         visit_type,
  input  logic               visit_running,
  input  logic [12:0]        visit_fill,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               visit_slip,
  input  logic               visit_overflow,
  input  logic [19:0]        visit_freq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]         visit_events,
  input  logic [11:0]        visit_gains,

  // loop_ram
  output logic               loop_read,
  output logic               loop_write,
  output logic [7:0]         loop_addr,
  output logic [63:0]        loop_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        loop_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // nco_freq port B
  output logic               freq_write,
  output logic [7:0]         freq_write_addr,
  output logic [31:0]        freq_write_data
);

  localparam logic [1:0] TYPE_T1 = 2'd1;
  localparam logic [1:0] TYPE_E1 = 2'd2;
  localparam logic [1:0] TYPE_DS3 = 2'd3;

  localparam int FRAME = 14375;
  localparam logic [19:0] FREQ_MAX = 20'd786431;

  // Nominal frequency word, round(rate * SLOTS * 2^18 / 115 MHz)
  function automatic logic [19:0] nominal_word(input longint unsigned bits, input longint unsigned per);
    longint unsigned scaled;
    longint unsigned divisor;
    scaled = bits * longint'(SLOTS) * 64'd262144;
    divisor = 64'd115000000 * per;
    return 20'((2 * scaled + divisor) / (2 * divisor));
  endfunction

  localparam logic [19:0] NOMINAL_T1 = nominal_word(1544000, 1);
  localparam logic [19:0] NOMINAL_E1 = nominal_word(2048000, 1);
  localparam logic [19:0] NOMINAL_DS3 = nominal_word(44736000, 28);

  // Smallest stride of at least 9 that is coprime with SLOTS (9 at 128).
  // Jobs take nine cycles, so a shorter stride would overlap them.
  function automatic int sweep_stride();
    int stride;
    int a;
    int b;
    int r;
    for (stride = 9; stride < SLOTS; stride++) begin
      a = stride;
      b = SLOTS;
      while (b != 0) begin
        r = a % b;
        a = b;
        b = r;
      end
      if (a == 1) begin
        break;
      end
    end
    return stride;
  endfunction

  localparam int STRIDE = sweep_stride();

  // Frame counter
  logic [13:0] frame_count;
  logic        frame_end;

  assign frame_end = frame_count == 14'(FRAME - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 14'd0;
    end else if (frame_end) begin
      frame_count <= 14'd0;
    end else begin
      frame_count <= frame_count + 14'd1;
    end
  end

  // Sweep
  // The match with the sweep slot and the record are registered before a
  // job acts on them, so that the slot compare drives only a few flops.
  logic [7:0]  jobs_left;
  logic [6:0]  job_slot;
  logic        record_hit;
  logic        record_runs;
  logic        hit;
  logic        job_start;
  logic [12:0] record_fill;
  logic [5:0]  record_events;
  logic [11:0] record_gains;
  logic        record_ds3;

  assign record_hit = visit_valid && jobs_left != 8'd0 && visit_slot == job_slot;
  assign record_runs = visit_running && (visit_type == TYPE_T1 || visit_type == TYPE_E1 || (visit_type == TYPE_DS3 && visit_entry == visit_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      job_start <= 1'b0;
      record_fill <= 13'd0;
      record_events <= 6'd0;
      record_gains <= 12'd0;
      record_ds3 <= 1'b0;
    end else begin
      hit <= record_hit && !frame_end;
      job_start <= record_hit && record_runs;
      record_fill <= visit_fill;
      record_events <= visit_events;
      record_gains <= visit_gains;
      record_ds3 <= visit_type == TYPE_DS3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jobs_left <= 8'(SLOTS);
      job_slot <= 7'd0;
    end else if (frame_end) begin
      jobs_left <= 8'(SLOTS);
      job_slot <= 7'd0;
    end else if (hit) begin
      jobs_left <= jobs_left - 8'd1;
      job_slot <= (job_slot >= 7'(SLOTS - STRIDE)) ? job_slot - 7'(SLOTS - STRIDE) : job_slot + 7'(STRIDE);
    end
  end

  // Job steps
  // Jobs are at least nine cycles apart, so one set of registers holds the
  // job and is updated in place, one step per cycle. job_busy is high from
  // the loop_ram read to the write, in a flop of its own so that a seed
  // waits on one register.
  logic [7:1] step;
  logic       job_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      job_busy <= 1'b0;
    end else begin
      step <= {step[6:1], job_start};
      job_busy <= (record_hit && record_runs) || (job_busy && !step[7]);

      assert (job_busy == (job_start || step != 7'd0))
        else $error("loop_filter: busy flag does not match the job steps");
    end
  end

  // Step 1: the record with its gains, while loop_ram reads the entry
  // These registers take every hit, also one of a slot that runs no job,
  // which leaves job_start to drive only the loop_ram port and the steps.
  logic [6:0]         job_entry;
  logic [3:0]         kp;
  logic [3:0]         ki;
  logic [3:0]         leak_rate;
  logic [5:0]         job_events;
  logic signed [13:0] job_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_entry <= 7'd0;
      kp <= 4'd0;
      ki <= 4'd0;
      leak_rate <= 4'd0;
      job_events <= 6'd0;
      job_error <= 14'sd0;
    end else if (hit) begin
      job_entry <= job_slot;
      {kp, ki, leak_rate} <= record_gains;
      job_events <= record_events;
      job_error <= signed'({1'b0, record_fill}) - (record_ds3 ? 14'sd3584 : 14'sd128);
    end
  end

  // Step 2: the loop_ram word
  logic [19:0]        word_integrator;
  logic signed [19:0] word_leak;
  logic [5:0]         last_events;
  logic               pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_integrator <= 20'd0;
      word_leak <= 20'sd0;
      last_events <= 6'd0;
      pending <= 1'b0;
    end else if (step[1]) begin
      word_integrator <= loop_read_data[19:0];
      word_leak <= signed'(loop_read_data[39:20]);
      last_events <= loop_read_data[45:40];
      pending <= loop_read_data[46];
    end
  end

  // Step 3: events into the leak accumulator
  logic [19:0]        integrator;
  logic signed [19:0] leak_acc;
  logic signed [5:0]  event_step;
  logic signed [20:0] leak_sum;
  logic signed [19:0] leak_added;

  assign event_step = signed'(job_events - last_events);
  assign leak_sum = 21'(word_leak) + 21'(signed'({event_step, 11'd0}));

  always_comb begin
    if (leak_sum > 21'sd524287) begin
      leak_added = 20'sh7ffff;
    end else if (leak_sum < -21'sd524288) begin
      leak_added = 20'sh80000;
    end else begin
      leak_added = 20'(leak_sum);
    end
  end

  // Step 4: leak by 2^leak toward zero, never past it
  logic signed [20:0] leak_toward_zero;
  logic signed [19:0] leak_drained;

  assign leak_toward_zero = leak_acc[19] ? 21'(leak_acc) + 21'(21'd1 << leak_rate)
                                         : 21'(leak_acc) - 21'(21'd1 << leak_rate);
  assign leak_drained = (leak_toward_zero[20] != leak_acc[19]) ? 20'sd0 : 20'(leak_toward_zero);

  // Step 5: error and its two shifts
  logic signed [13:0] error;
  logic signed [23:0] error_scaled;

  assign error = job_error - 14'(leak_acc >>> 8);
  assign error_scaled = {error, 10'd0};

  // Step 6: integrator
  logic signed [23:0] scaled_integral;
  logic signed [23:0] scaled_proportional;
  logic signed [24:0] integral_sum;
  logic [19:0]        integral_next;

  assign integral_sum = signed'({5'd0, word_integrator}) + 25'(scaled_integral);

  always_comb begin
    if (integral_sum < 25'sd0) begin
      integral_next = 20'd0;
    end else if (integral_sum > 25'(FREQ_MAX)) begin
      integral_next = FREQ_MAX;
    end else begin
      integral_next = 20'(integral_sum);
    end
  end

  // Step 7: frequency word
  logic signed [24:0] freq_sum;
  logic [19:0]        freq_next;

  assign freq_sum = signed'({5'd0, integrator}) + 25'(scaled_proportional);

  always_comb begin
    if (freq_sum < 25'sd0) begin
      freq_next = 20'd0;
    end else if (freq_sum > 25'(FREQ_MAX)) begin
      freq_next = FREQ_MAX;
    end else begin
      freq_next = 20'(freq_sum);
    end
  end

  // Job registers
  // A baseline job only takes the event count, so its arithmetic steps
  // leave the word as read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= 20'd0;
      leak_acc <= 20'sd0;
      scaled_integral <= 24'sd0;
      scaled_proportional <= 24'sd0;
    end else begin
      if (step[2]) begin
        leak_acc <= pending ? word_leak : leak_added;
      end
      if (step[3] && !pending) begin
        leak_acc <= leak_drained;
      end
      if (step[4]) begin
        scaled_integral <= error_scaled >>> ki;
        scaled_proportional <= error_scaled >>> kp;
      end
      if (step[5]) begin
        integrator <= pending ? word_integrator : integral_next;
      end
    end
  end

  logic result_valid;

  assign result_valid = step[7];

  // Seeding
  logic        init_write;
  logic        seed_write;
  logic [19:0] seed_word;

  assign init_write = init_busy && !init_addr[8];
  assign seed_write = seed_request && !seed_ack && !init_busy && !job_busy;

  always_comb begin
    case (seed_type)
      TYPE_T1:  seed_word = NOMINAL_T1;
      TYPE_E1:  seed_word = NOMINAL_E1;
      TYPE_DS3: seed_word = NOMINAL_DS3;
      default:  seed_word = 20'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_ack <= 1'b0;
    end else begin
      seed_ack <= seed_write;
    end
  end

  // loop_ram port
  assign loop_read = job_start;
  assign loop_write = result_valid || seed_write || init_write;

  // Address and data need no seed_write term, as they matter only with the
  // enables.
  always_comb begin
    if (job_start) begin
      loop_addr = {1'b0, job_slot};
    end else if (result_valid) begin
      loop_addr = {1'b0, job_entry};
    end else if (init_busy) begin
      loop_addr = init_addr[7:0];
    end else begin
      loop_addr = {1'b0, seed_entry};
    end
  end

  always_comb begin
    if (result_valid) begin
      loop_write_data = {17'd0, 1'b0, job_events, leak_acc, integrator};
    end else if (init_busy) begin
      loop_write_data = 64'd0;
    end else begin
      loop_write_data = {17'd0, 1'b1, 6'd0, 20'd0, seed_word};
    end
  end

  // nco_freq port B
  // The write comes straight from registers, because the calendar takes its
  // bypass copy across the die. A job's write still lands with its loop_ram
  // write, while a seed's or an initialization write lands one edge after
  // the matching loop_ram write.
  logic [19:0] freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_write <= 1'b0;
      freq_write_addr <= 8'd0;
      freq <= 20'd0;
    end else if (step[6]) begin
      freq_write <= !pending;
      freq_write_addr <= {1'b0, job_entry};
      freq <= freq_next;
    end else if (seed_write) begin
      freq_write <= 1'b1;
      freq_write_addr <= {1'b0, seed_entry};
      freq <= seed_word;
    end else if (init_write) begin
      freq_write <= 1'b1;
      freq_write_addr <= init_addr[7:0];
      freq <= 20'd0;
    end else begin
      freq_write <= 1'b0;
    end
  end

  assign freq_write_data = {12'd0, freq};

  // Jobs never overlap, so one job's write never meets the next one's read
  assert property (@(posedge clk) disable iff (!rst_n) !(job_start && step != 7'd0))
    else $error("loop_filter: job for slot %0d started while another is in flight", job_slot);

  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && (init_busy || seed_write)))
    else $error("loop_filter: loop_ram write of entry %0d met another write", job_entry);

endmodule
