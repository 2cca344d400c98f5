module mulberry_tb_l2
  import mulberry_pkg::*;
  import mulberry_model_pkg::*;
  import mulberry_tb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    checking,
  input  logic                    l2_req_valid,
  input  logic                    l2_req_write,
  input  logic [L2_ADDR_BITS-1:0] l2_req_addr,
  input  logic [L2_DATA_BITS-1:0] l2_req_data,
  output logic                    l2_req_credit,
  output logic                    l2_rsp_valid,
  output logic [L2_DATA_BITS-1:0] l2_rsp_data,
  input  logic                    l2_rsp_credit
);

  typedef struct {
    beat_t           data;
    longint unsigned due;
  } response_t;

  response_t        responses [$];
  longint unsigned  credit_due [$];
  longint unsigned  credits_returning [$];   // cycles from which returned response credits count
  int               slots_used;          // requests whose credit L2 still holds
  int               response_credits;    // responses L2 may still send

  // KNOBS
  int               latency_min = 2;
  int               latency_max = 12;
  int               credit_hold_percent = 0;    // chance a stretch of withheld request credits starts
  int               credit_hold_max = 0;
  int               response_hold_percent = 0;
  int               response_hold_max = 0;
  bit               hold_all = 1'b0;            // withhold every credit and response while set
  int               read_latency = 0;           // cycles from a read to its response at the port, 0 for the range above
  bit               prompt_credits = 1'b0;      // each request credit on the cycle after its request
  int               response_turnaround = 1;    // cycles from l2_rsp_credit to the response that it allows

  int               credit_hold_left;
  int               response_hold_left;
  int unsigned      reads;
  int unsigned      writes;
  int unsigned      reads_discarded;

  initial begin
    l2_req_credit      = 1'b0;
    l2_rsp_valid       = 1'b0;
    l2_rsp_data        = '0;
    slots_used         = 0;
    response_credits   = L2_RSP_CREDITS;
    credit_hold_left   = 0;
    response_hold_left = 0;
    reads              = 0;
    writes             = 0;
    reads_discarded    = 0;
  end

  function automatic int latency();
    return latency_min + int'($urandom_range(latency_max - latency_min));
  endfunction

  always @(posedge core_clk) begin
    l2_req_credit <= 1'b0;
    l2_rsp_valid  <= 1'b0;

    // REQUESTS
    // Writes and read snapshots are taken at arrival, so service is in issue order.
    if (checking && l2_req_valid) begin
      if (l2_req_write) begin
        l2_memory[l2_req_addr] = l2_req_data;
        writes++;
      end else if (core_rst_n) begin
        // A response is driven on its due edge and taken on the next, so a set latency is due one cycle early
        if (read_latency > 0)
          responses.push_back('{data: l2_peek(l2_req_addr), due: core_cycle + longint'(read_latency - 1)});
        else
          responses.push_back('{data: l2_peek(l2_req_addr), due: core_cycle + longint'(latency())});
        reads++;
      end
      if (core_rst_n) begin
        slots_used++;
        if (prompt_credits)
          credit_due.push_back(core_cycle);
        else
          credit_due.push_back(core_cycle + longint'(latency()));
        if (slots_used > L2_REQ_CREDITS)
          report_error($sformatf("L2 request without a credit (%0d slots in use)", slots_used));
      end
    end

    // RESET RULE
    // Credit counts stay at their reset values and outstanding reads are dropped while the pin is low.
    if (!core_rst_n) begin
      reads_discarded    += responses.size();
      responses.delete();
      credit_due.delete();
      credits_returning.delete();
      slots_used         = 0;
      response_credits   = L2_RSP_CREDITS;
    end else if (checking) begin
      if (l2_rsp_credit) begin
        credits_returning.push_back(core_cycle + longint'(response_turnaround - 1));
        if (response_credits + credits_returning.size() > L2_RSP_CREDITS)
          report_error($sformatf("l2_rsp_credit returned beyond %0d response slots", L2_RSP_CREDITS));
      end
      while (credits_returning.size() > 0 && credits_returning[0] <= core_cycle) begin
        void'(credits_returning.pop_front());
        response_credits++;
      end

      if (credit_hold_left > 0) begin
        credit_hold_left--;
      end else if (credit_hold_percent > 0 && int'($urandom_range(99)) < credit_hold_percent) begin
        credit_hold_left = 1 + int'($urandom_range(credit_hold_max));
      end else if (!hold_all && credit_due.size() > 0 && credit_due[0] <= core_cycle) begin
        void'(credit_due.pop_front());
        slots_used--;
        l2_req_credit <= 1'b1;
      end

      if (response_hold_left > 0) begin
        response_hold_left--;
      end else if (response_hold_percent > 0 && int'($urandom_range(99)) < response_hold_percent) begin
        response_hold_left = 1 + int'($urandom_range(response_hold_max));
      end else if (!hold_all && responses.size() > 0 && responses[0].due <= core_cycle && response_credits > 0) begin
        l2_rsp_valid  <= 1'b1;
        l2_rsp_data   <= responses[0].data;
        void'(responses.pop_front());
        response_credits--;
      end
    end
  end

endmodule
