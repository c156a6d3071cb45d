// ============================================================================
// vqm_deq_agent.sv : dequeue port requester, sink and latency monitor
// ============================================================================

`timescale 1ns/1ps

module vqm_deq_agent #(
  parameter int PORT = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [7:0]   req_queue,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data,
  input  logic         last,
  input  logic         empty
);

  import vqm_model_pkg::*;

  typedef struct {
    int     queue;
    longint not_before;
  } item_t;

  typedef struct {
    int     queue;
    longint valid_since;
    longint accept;
    longint start;
    bit     exact;
  } request_t;

  // ==========================================================================
  // Work and state
  // ==========================================================================

  item_t        work [$];
  request_t     outstanding [$];

  bit           offering            = 0;
  item_t        offer;
  longint       offer_since         = 0;
  bit           offer_idle          = 0;

  int           beats_in            = 0;
  logic [127:0] beat [BEATS];
  longint       first_beat          = 0;
  logic [127:0] held_data           = '0;
  logic         held_last           = 1'b0;
  logic         held_empty          = 1'b0;
  bit           holding             = 0;

  int           ready_percent       = 100;
  longint       ready_since         = 0;
  longint       last_activity       = 0;

  // Phase of the cycle before the head slot, learnt from req_ready
  int           residue             = -1;

  // Latency, counted as the interface counts it
  int           latency_bound       = 10;
  bit           exact_latency       = 0;
  int           worst_latency       = 0;
  int           worst_plain         = 0;
  int           measured            = 0;
  int           latency_seen [32]   = '{default: 0};
  longint       previous_issue_end  = 0;
  bit           previous_known      = 0;

  // Requests that waited, by the port that decided their queue last
  int           worst_own_loop      = 0;
  int           worst_other_port    = 0;
  int           waited_own_loop     = 0;
  int           waited_other_port   = 0;
  string        worst_wait_case     = "";
  longint       own_decision [QUEUES];

  int           over_bound          = 0;
  longint       responses           = 0;
  longint       window_start        = -1;
  longint       window_end          = -1;
  longint       window_beats        = 0;
  longint       last_first_beat     = -1000;
  int           response_timeout    = 3000;

  // Serials of the blocks returned, for the bench's block numbering
  int           taken_log [$];

  initial begin
    req_valid = 1'b0;
    req_queue = '0;
    ready     = 1'b1;
    for (int q = 0; q < QUEUES; q++)
      own_decision[q] = -1000;
  end

  function automatic void push(int queue_number, longint not_before = 0);
    item_t item;
    item.queue      = queue_number;
    item.not_before = not_before;
    work.push_back(item);
  endfunction

  function automatic bit idle();
    return work.size() == 0 && !offering && outstanding.size() == 0 && beats_in == 0;
  endfunction

  function automatic int in_flight();
    return work.size() + (offering ? 1 : 0) + outstanding.size();
  endfunction

  function automatic void clear_latency();
    worst_latency     = 0;
    worst_plain       = 0;
    measured          = 0;
    worst_own_loop    = 0;
    worst_other_port  = 0;
    waited_own_loop   = 0;
    waited_other_port = 0;
    worst_wait_case   = "";
    for (int i = 0; i < 32; i++)
      latency_seen[i] = 0;
  endfunction

  function automatic void drop_all();
    work.delete();
    outstanding.delete();
    offering       = 0;
    beats_in       = 0;
    holding        = 0;
    residue        = -1;
    previous_known = 0;
    for (int q = 0; q < QUEUES; q++)
      own_decision[q] = -1000;
  endfunction

  // ==========================================================================
  // Latency bound of the response whose first beat is out
  // ==========================================================================

  bit     measure_this      = 0;
  bit     plain             = 0;
  int     allowed           = 10;
  int     normal            = 6;
  longint previous_decision = -1000;
  int     previous_port     = -1;
  longint own_previous      = -1000;

  // A request decides at the port's next head slot, later if a loop of its
  // queue is still running: at the slot after the loop on this port, or
  // within twelve cycles beyond normal when the other port ran it.
  function automatic void bound_latency();
    longint start;
    longint decision;
    longint previous;
    int     queue_number = outstanding[0].queue;

    start = outstanding[0].valid_since;
    if (previous_known && previous_issue_end > start)
      start = previous_issue_end;
    outstanding[0].start = start;
    // Earlier beats held in the return buffer delay a decision, so a latency
    // counts only after deq_ready has been high long enough to empty it
    measure_this = residue >= 0 && ready_since + 24 <= start && opened >= 0 &&
                   outstanding[0].valid_since > opened;

    decision = start + 1;
    while (decision % 4 != (residue + 1) % 4)
      decision++;
    normal   = int'(decision + 5 - start);
    allowed  = 10;
    plain    = 1;
    previous = model.last_decision[queue_number];
    if (previous + 7 > decision) begin
      plain = 0;
      if (model.last_decision_port[queue_number] == PORT)
        allowed = int'(((decision > previous + 8) ? decision : previous + 8) + 5 - start);
      else
        allowed = normal + 12;
    end
    if (latency_bound > allowed)
      allowed = latency_bound;

    previous_decision = previous;
    previous_port     = model.last_decision_port[queue_number];
    own_previous      = own_decision[queue_number];

    model.last_decision[queue_number]      = first_beat - 5;
    model.last_decision_port[queue_number] = PORT;
    own_decision[queue_number]             = first_beat - 5;
  endfunction

  // ==========================================================================
  // Response complete
  // ==========================================================================

  function automatic void complete(bit is_empty);
    request_t    request = outstanding.pop_front();
    vqm_response response = new;
    int          latency;

    response.port       = PORT;
    response.queue      = request.queue;
    response.accept     = request.accept;
    response.low        = request.accept + 1;
    response.high       = first_beat - 5;
    response.first_beat = first_beat;
    response.empty      = is_empty;
    response.count      = is_empty ? 1 : beats_in;
    for (int k = 0; k < BEATS; k++)
      response.beat[k] = beat[k];
    if (response.high < response.low)
      fail($sformatf("port %0d: first beat of queue %0d in cycle %0d, %0d cycles after its request was taken",
                     PORT, request.queue, first_beat, first_beat - request.accept));
    trace_line($sformatf("deq %0d: queue %0d valid from %0d, taken %0d, first beat %0d, %0s %0d of %0d beats",
                         PORT, request.queue, request.valid_since, request.accept, first_beat,
                         is_empty ? "empty" : "block", is_empty ? 0 : tag_serial(beat[0][127:96]),
                         response.count));
    model.post_response(response);
    if (!is_empty)
      taken_log.push_back(tag_serial(beat[0][127:96]));
    responses++;

    // Latency from the first cycle the request is valid with no block left
    // to issue, judged only while deq_ready stayed high throughout
    if (measure_this) begin
      latency = int'(first_beat - request.start);
      measured++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (plain && latency > worst_plain)
        worst_plain = latency;

      if (!plain) begin
        if (latency > worst_own_loop && latency > worst_other_port)
          worst_wait_case = $sformatf("port %0d, queue %0d, valid from cycle %0d, counted from %0d, taken %0d, decided %0d, first beat %0d, %0d cycles against a bound of %0d; the queue was last decided in cycle %0d by port %0d, and by this port in cycle %0d",
                                      PORT, request.queue, request.valid_since, request.start, request.accept,
                                      first_beat - 5, first_beat, latency, allowed,
                                      previous_decision, previous_port, own_previous);
        if (previous_port == PORT) begin
          waited_own_loop++;
          if (latency > worst_own_loop)
            worst_own_loop = latency;
        end else begin
          waited_other_port++;
          if (latency > worst_other_port)
            worst_other_port = latency;
        end
      end
      if (latency >= 0 && latency < 32)
        latency_seen[latency]++;
      if (latency > allowed) begin
        over_bound++;
        if (over_bound <= 5)
          fail($sformatf("port %0d: read latency %0d for queue %0d (counted from cycle %0d), bound %0d",
                         PORT, latency, request.queue, request.start, allowed));
      end
      if (request.exact && latency != normal)
        fail($sformatf("port %0d: request valid from cycle %0d taken in %0d with first beat in %0d, expected %0d",
                       PORT, request.start, request.accept, first_beat, request.start + normal));
    end
    previous_issue_end  = first_beat - 5 + response.count - 1;
    previous_known      = 1;
    last_first_beat     = first_beat;
    beats_in            = 0;
  endfunction

  // ==========================================================================
  // Handshakes and drive
  // ==========================================================================

  // As at the enqueue ports, a request may be offered during a reset
  bit     in_reset = 0;
  longint opened   = -1;

  always @(posedge clk) begin
    if (!rst_n && !in_reset) begin
      in_reset = 1;
      opened   = -1;
      drop_all();
    end
    if (!rst_n) begin
      ready_since = cycle + 1;
    end else begin
      in_reset = 0;

      if (req_ready && opened < 0)
        opened = cycle;

      // Ready only in one phase of four
      if (req_ready) begin
        if (residue < 0)
          residue = int'(cycle % 4);
        else if (cycle % 4 != residue)
          fail($sformatf("port %0d: deq_req_ready high in cycle %0d, phase %0d, having been high in phase %0d",
                         PORT, cycle, cycle % 4, residue));
      end

      // Request taken
      if (req_valid && req_ready) begin
        request_t request;
        request.queue       = offer.queue;
        request.valid_since = offer_since;
        request.accept      = cycle;
        request.start       = offer_since;
        request.exact       = exact_latency && offer_idle;
        outstanding.push_back(request);
        offering      = 0;
        last_activity = cycle;
      end

      // Beat taken
      if (holding && valid && (data !== held_data || last !== held_last || empty !== held_empty))
        fail($sformatf("port %0d: beat changed while deq_ready was low", PORT));
      holding = valid && !ready;
      held_data  = data;
      held_last  = last;
      held_empty = empty;

      if (valid && ready) begin
        last_activity = cycle;
        if (cycle >= window_start && cycle < window_end)
          window_beats++;
        if (outstanding.size() == 0) begin
          fail($sformatf("port %0d: beat %s with no request outstanding", PORT, hex128(data)));
        end else begin
          if (beats_in == 0) begin
            first_beat = cycle;
            bound_latency();
          end
          if (empty) begin
            if (beats_in != 0)
              fail($sformatf("port %0d: empty set on beat %0d of a block", PORT, beats_in));
            if (!last)
              fail($sformatf("port %0d: empty response without last", PORT));
            if (data != 0)
              fail($sformatf("port %0d: empty response with data %s", PORT, hex128(data)));
            beat[0] = data;
            complete(1);
          end else begin
            beat[beats_in] = data;
            beats_in++;
            if (last)
              complete(0);
            else if (beats_in == BEATS) begin
              fail($sformatf("port %0d: eighth beat of a block without last", PORT));
              complete(0);
            end
          end
        end
      end

      if (offering && cycle - offer_since > response_timeout) begin
        fail($sformatf("port %0d: request for queue %0d not taken in %0d cycles",
                       PORT, offer.queue, response_timeout));
        offer_since = cycle;
      end

      if (outstanding.size() > 0 && cycle - last_activity > response_timeout) begin
        fail($sformatf("port %0d: no response for queue %0d in %0d cycles",
                       PORT, outstanding[0].queue, response_timeout));
        last_activity = cycle;
      end

    end

    // Next request
    if (!offering && work.size() > 0 && work[0].not_before <= cycle + 1) begin
      offer       = work.pop_front();
      offering    = 1;
      offer_since = cycle + 1;
      offer_idle  = outstanding.size() == 0 && beats_in == 0;
      if (outstanding.size() == 0)
        last_activity = cycle;
    end
    req_valid <= offering;
    req_queue <= offering ? 8'(offer.queue) : 8'(model.rng.below(256));

    // Sink
    if (!rst_n || ready_percent >= 100 || model.rng.chance(ready_percent)) begin
      if (!ready)
        ready_since = cycle + 1;
      ready <= 1'b1;
    end else begin
      ready <= 1'b0;
    end
  end

endmodule
