// Fill monitor. Slip and overflow alarms are kept per entry from the visit
// records. A status request waits for a record of its slot, captures it with
// the alarms, and the report goes out as seven beats, one per free cycle of
// the output bus. A request whose visit comes while the previous report still
// has beats to send waits for the next visit after the last beat.
module fill_monitor #(
  parameter int SLOTS = 128
) (
  input  logic               clk,
  input  logic               rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOTS*14-1:0] slot_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // Visit record
  input  logic               visit_valid,
  input  logic [6:0]         visit_slot,
  input  logic [6:0]         visit_entry,
  input  logic [1:0]         visit_type,
  input  logic               visit_running,
  input  logic [12:0]        visit_fill,
  input  logic               visit_slip,
  input  logic               visit_overflow,
  input  logic [19:0]        visit_freq,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]         visit_events,
  /* verilator lint_on UNUSEDSIGNAL */

  // Requests and alarms from the input port
  input  logic               status_request,
  input  logic [6:0]         status_slot,
  output logic               status_busy,
  input  logic               config_error,
  input  logic               fifo_overflow,

  // Status beats
  output logic               status_valid,
  output logic [6:0]         status_payload,
  output logic [2:0]         status_index,
  input  logic               status_take
);

  // Request
  logic       request_waiting;
  logic [6:0] request_slot;
  logic       capture;

  assign capture = request_waiting && !status_valid && visit_valid && visit_slot == request_slot;
  assign status_busy = request_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
      request_slot <= 7'd0;
    end else if (status_request && !request_waiting) begin
      request_waiting <= 1'b1;
      request_slot <= status_slot;
    end else if (capture) begin
      request_waiting <= 1'b0;
    end
  end

  // Alarms
  // Either kind of slip raises the slip alarm, and an overflow slip also
  // raises the overflow alarm. The visit that is captured reports its own
  // slip, so its entry is cleared even when that visit slipped.
  logic             any_slip;
  logic [SLOTS-1:0] slip_alarm;
  logic [SLOTS-1:0] overflow_alarm;
  logic             config_alarm;

  assign any_slip = visit_slip || visit_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_alarm <= '0;
      overflow_alarm <= '0;
    end else begin
      for (int e = 0; e < SLOTS; e++) begin
        if (visit_valid && visit_entry == 7'(e)) begin
          if (capture) begin
            slip_alarm[e] <= 1'b0;
            overflow_alarm[e] <= 1'b0;
          end else begin
            slip_alarm[e] <= slip_alarm[e] || any_slip;
            overflow_alarm[e] <= overflow_alarm[e] || visit_overflow;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_alarm <= 1'b0;
    end else if (capture) begin
      config_alarm <= 1'b0;
    end else if (config_error) begin
      config_alarm <= 1'b1;
    end
  end

  // Report
  logic [6:0]  report_slot;
  logic [6:0]  report_flags;
  logic [12:0] report_fill;
  logic [19:0] report_freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_slot <= 7'd0;
      report_flags <= 7'd0;
      report_fill <= 13'd0;
      report_freq <= 20'd0;
    end else if (capture) begin
      report_slot <= visit_slot;
      report_flags <= {visit_type,
                       visit_running,
                       slip_alarm[visit_entry] || any_slip,
                       overflow_alarm[visit_entry] || visit_overflow,
                       fifo_overflow,
                       config_alarm || config_error};
      report_fill <= visit_fill;
      report_freq <= visit_freq;
    end
  end

  // Beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      status_index <= 3'd0;
    end else if (capture) begin
      status_valid <= 1'b1;
      status_index <= 3'd0;
    end else if (status_take) begin
      status_valid <= status_index != 3'd6;
      status_index <= (status_index == 3'd6) ? 3'd0 : status_index + 3'd1;
    end
  end

  always_comb begin
    case (status_index)
      3'd0:    status_payload = report_slot;
      3'd1:    status_payload = report_flags;
      3'd2:    status_payload = report_fill[6:0];
      3'd3:    status_payload = {1'b0, report_fill[12:7]};
      3'd4:    status_payload = report_freq[6:0];
      3'd5:    status_payload = report_freq[13:7];
      default: status_payload = {1'b0, report_freq[19:14]};
    endcase
  end

endmodule
