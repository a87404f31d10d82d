-- ASYNCHRONOUS TRANSMIT, ACKNOWLEDGE, RETRY AND ARBITRATION

const
  PACKETS: 2;
  MAX_RETRY: 3;
  CYCLE_STARTS: 2;
  REMOTE_REQUESTS: 1;
  OTHER_SUBACTIONS: 1;
  REGISTER_WRITES: 1;
  BUS_RESETS: 1;
  LINK_RESETS: 1;

  -- Each rule below is one decision of the specification. Setting one to
  -- false brings back the behaviour that produced a counterexample.
  RELEASE_STRAY_GRANT: true;
  ONE_HELD_REQUEST: true;
  BUS_RESET_CLEARS_REQUEST: true;
  ACK_ONLY_AFTER_OWN_PACKET: true;
  OUTCOME_ON_SYS_RESET: true;
  ONE_OUTSTANDING: true;
  NO_REQUEST_IN_CYCLE_START: true;

type
  packet_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  retry_t: 0..MAX_RETRY;
  send_count_t: 0..MAX_RETRY+2;
  fifo_count_t: 0..2;
  fifo_index_t: 0..1;

  ack_t: enum { ACK_COMPLETE, ACK_PENDING, ACK_BUSY, ACK_DATA_ERROR, ACK_TYPE_ERROR, ACK_CORRUPT };
  outcome_t: enum { OUT_COMPLETE, OUT_PENDING, OUT_BUSY, OUT_DATA_ERROR, OUT_TYPE_ERROR, OUT_MISSING, OUT_BROADCAST };
  result_t: enum { RESULT_NONE, RESULT_DONE, RESULT_ERROR };
  request_t: enum { REQ_NONE, REQ_IMM, REQ_ISO, REQ_FAIR, REQ_WRREG };
  bus_t: enum { BUS_IDLE, BUS_RECEIVE, BUS_LINK };
  period_t: enum { PERIOD_ISO, PERIOD_ASYNC };
  receive_t: enum { RX_CYCLE_START, RX_REQUEST, RX_OTHER, RX_ACK };
  link_state_t: enum { LINK_IDLE, LINK_WAIT_ACK };
  send_kind_t: enum { SEND_NONE, SEND_RELEASE, SEND_ACK, SEND_ISO, SEND_ASYNC };

var
  -- HOST QUEUE (u_aq)
  committed: packet_count_t;
  head: packet_count_t;
  next_push: packet_count_t;
  outstanding: boolean;
  retries: retry_t;
  aq_toggle_seen: boolean;
  broadcast: array [packet_t] of boolean;
  result: array [packet_t] of result_t;

  -- TRANSMIT FIFO (u_txasync_fifo)
  fifo: array [fifo_index_t] of packet_t;
  fifo_count: fifo_count_t;

  -- LINK (u_link_tx, u_phy)
  link_state: link_state_t;
  sending: send_kind_t;
  current: packet_t;
  fair_pending: boolean;
  fair_enable: boolean;
  ack_owed: boolean;
  iso_armed: boolean;
  lreq: request_t;
  lreq_inside: boolean;
  rx_ignored: boolean;

  -- OUTCOME INTERFACE (sys flops)
  out_toggle: boolean;
  out_code: outcome_t;
  out_packet: packet_t;
  tx_open: boolean;

  -- PHY AND BUS
  bus: bus_t;
  period: period_t;
  gap_open: boolean;
  phy_request: request_t;
  rx_kind: receive_t;
  rx_known: boolean;
  rx_ack: ack_t;
  rx_ours: boolean;
  remote_ack_due: boolean;
  other_ack_due: boolean;

  -- BUDGETS
  cycle_starts: 0..CYCLE_STARTS;
  remote_requests: 0..REMOTE_REQUESTS;
  other_subactions: 0..OTHER_SUBACTIONS;
  register_writes: 0..REGISTER_WRITES;
  bus_resets: 0..BUS_RESETS;
  link_resets: 0..LINK_RESETS;

  -- OBSERVERS
  sends: array [packet_t] of send_count_t;
  delivered: array [packet_t] of boolean;
  air_packet: packet_t;
  air_ack: ack_t;
  out_air_ack: ack_t;

-- OUTCOME REPORT

procedure report(code: outcome_t);
begin
  assert tx_open "outcome without a packet in flight";
  out_toggle := !out_toggle;
  out_code := code;
  out_packet := current;
  if isundefined(air_ack) then
    undefine out_air_ack;
  else
    out_air_ack := air_ack;
  end;
  tx_open := false;
  link_state := LINK_IDLE;
  undefine current;
end;

procedure deliver(p: packet_t);
begin
  for q: packet_t do
    if q > p & delivered[q] then
      error "packets delivered out of order";
    end;
  end;
  assert !delivered[p] "packet delivered twice";
  delivered[p] := true;
end;

-- LREQ REQUESTS

procedure send_request(kind: request_t);
begin
  assert lreq = REQ_NONE "LREQ already busy";
  cover "held fair request replaced" phy_request = REQ_FAIR & (kind = REQ_IMM | kind = REQ_ISO);
  lreq := kind;
  lreq_inside := (bus = BUS_RECEIVE);
  if kind = REQ_FAIR then
    fair_pending := true;
  elsif kind != REQ_WRREG & ONE_HELD_REQUEST then
    fair_pending := false;
  end;
end;

-- GRANT

procedure take_grant();
begin
  bus := BUS_LINK;
  gap_open := false;
  if ONE_HELD_REQUEST then
    fair_pending := false;
  end;

  if ack_owed then
    sending := SEND_ACK;
    ack_owed := false;
  elsif iso_armed & period = PERIOD_ISO then
    sending := SEND_ISO;
    iso_armed := false;
  elsif fifo_count > 0 & link_state = LINK_IDLE & period = PERIOD_ASYNC & fair_enable & (ONE_HELD_REQUEST | fair_pending) then
    sending := SEND_ASYNC;
    fair_pending := false;
    fair_enable := false;
    current := fifo[0];
    if fifo_count = 2 then
      fifo[0] := fifo[1];
    else
      undefine fifo[0];
    end;
    undefine fifo[1];
    fifo_count := fifo_count - 1;
    tx_open := true;
    sends[current] := sends[current] + 1;
    air_packet := current;
    undefine air_ack;
  else
    cover "stray grant released" true;
    if !RELEASE_STRAY_GRANT then
      error "grant in a state that expects none";
    end;
    sending := SEND_RELEASE;
  end;
end;

-- RECEIVE START

procedure begin_receive(kind: receive_t);
begin
  assert bus = BUS_IDLE "receive while the bus is driven";
  bus := BUS_RECEIVE;
  rx_kind := kind;
  rx_known := (kind = RX_ACK);
  rx_ignored := false;
  lreq_inside := false;
  gap_open := false;
  if link_state = LINK_WAIT_ACK & kind != RX_ACK & ACK_ONLY_AFTER_OWN_PACKET then
    report(OUT_MISSING);
  end;
end;

-- START AND RESTART

procedure initialise();
begin
  committed := 0;
  head := 0;
  next_push := 0;
  outstanding := false;
  retries := 0;
  aq_toggle_seen := false;
  for p: packet_t do
    undefine broadcast[p];
    result[p] := RESULT_NONE;
    sends[p] := 0;
    delivered[p] := false;
  end;
  for i: fifo_index_t do
    undefine fifo[i];
  end;
  fifo_count := 0;

  link_state := LINK_IDLE;
  sending := SEND_NONE;
  undefine current;
  fair_pending := false;
  fair_enable := true;
  ack_owed := false;
  iso_armed := false;
  lreq := REQ_NONE;
  lreq_inside := false;
  rx_ignored := false;

  out_toggle := false;
  out_code := OUT_MISSING;
  undefine out_packet;
  tx_open := false;

  bus := BUS_IDLE;
  period := PERIOD_ASYNC;
  gap_open := true;
  phy_request := REQ_NONE;
  undefine rx_kind;
  rx_known := false;
  undefine rx_ack;
  rx_ours := false;
  remote_ack_due := false;
  other_ack_due := false;

  cycle_starts := 0;
  remote_requests := 0;
  other_subactions := 0;
  register_writes := 0;
  bus_resets := 0;
  link_resets := 0;
  undefine air_packet;
  undefine air_ack;
  undefine out_air_ack;
end;

startstate "reset"
  initialise();
end;

-- HOST QUEUE RULES

ruleset is_broadcast: boolean do
  rule "host commits a packet"
    committed < PACKETS
  ==>
    broadcast[committed] := is_broadcast;
    committed := committed + 1;
  end;
end;

rule "queue pushes the head packet"
  fifo_count < 2 &
  (ONE_OUTSTANDING -> !outstanding & head < committed) &
  (!ONE_OUTSTANDING -> next_push < committed)
==>
  if ONE_OUTSTANDING then
    fifo[fifo_count] := head;
  else
    fifo[fifo_count] := next_push;
    next_push := next_push + 1;
  end;
  fifo_count := fifo_count + 1;
  outstanding := true;
end;

rule "queue takes an outcome"
  out_toggle != aq_toggle_seen
==>
  aq_toggle_seen := out_toggle;
  assert outstanding "outcome with no packet outstanding";
  assert head < committed "outcome with an empty queue";
  assert out_packet = head "outcome for a packet other than the head";

  if out_code = OUT_MISSING | out_code = OUT_BROADCAST then
    assert isundefined(out_air_ack) | out_air_ack = ACK_CORRUPT | (out_code = OUT_BROADCAST & broadcast[head]) "reported missing but an ack was sent";
  else
    assert !isundefined(out_air_ack) "ack code reported that the destination never sent";
    switch out_code
      case OUT_COMPLETE: assert out_air_ack = ACK_COMPLETE "ack code differs from the one sent";
      case OUT_PENDING: assert out_air_ack = ACK_PENDING "ack code differs from the one sent";
      case OUT_BUSY: assert out_air_ack = ACK_BUSY "ack code differs from the one sent";
      case OUT_DATA_ERROR: assert out_air_ack = ACK_DATA_ERROR "ack code differs from the one sent";
      case OUT_TYPE_ERROR: assert out_air_ack = ACK_TYPE_ERROR "ack code differs from the one sent";
    end;
  end;

  cover "fourth busy frees the packet" out_code = OUT_BUSY & retries = MAX_RETRY;
  if out_code = OUT_BUSY & retries < MAX_RETRY then
    retries := retries + 1;
    if ONE_OUTSTANDING then
      outstanding := false;
    else
      assert fifo_count < 2 "retry finds the transmit FIFO full";
      fifo[fifo_count] := head;
      fifo_count := fifo_count + 1;
    end;
  else
    if out_code = OUT_COMPLETE | out_code = OUT_PENDING | out_code = OUT_BROADCAST then
      result[head] := RESULT_DONE;
    else
      result[head] := RESULT_ERROR;
    end;
    head := head + 1;
    retries := 0;
    if ONE_OUTSTANDING | next_push = head then
      outstanding := false;
    end;
  end;
end;

-- LINK REQUEST RULES

rule "link requests an ack"
  lreq = REQ_NONE & ack_owed & phy_request != REQ_IMM & link_state = LINK_IDLE
==>
  send_request(REQ_IMM);
end;

rule "link requests an isochronous slot"
  lreq = REQ_NONE & iso_armed & period = PERIOD_ISO & !ack_owed & phy_request != REQ_ISO & link_state = LINK_IDLE
==>
  send_request(REQ_ISO);
end;

rule "link requests fair arbitration"
  lreq = REQ_NONE & fifo_count > 0 & link_state = LINK_IDLE & fair_enable & !fair_pending &
  !ack_owed & !(iso_armed & period = PERIOD_ISO) &
  (NO_REQUEST_IN_CYCLE_START -> !(bus = BUS_RECEIVE & (!rx_known | rx_kind = RX_CYCLE_START)))
==>
  send_request(REQ_FAIR);
end;

rule "host writes a PHY register"
  lreq = REQ_NONE & register_writes < REGISTER_WRITES &
  (NO_REQUEST_IN_CYCLE_START -> !(bus = BUS_RECEIVE & (!rx_known | rx_kind = RX_CYCLE_START)))
==>
  register_writes := register_writes + 1;
  send_request(REQ_WRREG);
end;

-- PHY RULES

rule "PHY takes the LREQ transfer"
  lreq != REQ_NONE
==>
  if lreq != REQ_WRREG then
    phy_request := lreq;
  end;
  lreq := REQ_NONE;
  lreq_inside := false;
end;

rule "PHY grants an immediate request"
  bus = BUS_IDLE & phy_request = REQ_IMM & !remote_ack_due & !other_ack_due
==>
  phy_request := REQ_NONE;
  take_grant();
end;

rule "PHY grants an isochronous request"
  bus = BUS_IDLE & phy_request = REQ_ISO & period = PERIOD_ISO & !remote_ack_due & !other_ack_due & !ack_owed
==>
  phy_request := REQ_NONE;
  take_grant();
end;

rule "PHY grants a fair request"
  bus = BUS_IDLE & phy_request = REQ_FAIR & period = PERIOD_ASYNC & gap_open & !ack_owed
==>
  phy_request := REQ_NONE;
  take_grant();
end;

-- A gap is longer than any LREQ transfer.
rule "subaction gap"
  bus = BUS_IDLE & !gap_open & !remote_ack_due & !other_ack_due & !ack_owed &
  phy_request != REQ_IMM & lreq = REQ_NONE &
  !(period = PERIOD_ISO & (iso_armed | phy_request = REQ_ISO | lreq = REQ_ISO))
==>
  period := PERIOD_ASYNC;
  gap_open := true;
  cover "subaction gap ends an ack wait" link_state = LINK_WAIT_ACK;
  if link_state = LINK_WAIT_ACK & ACK_ONLY_AFTER_OWN_PACKET then
    report(OUT_MISSING);
  end;
end;

rule "arbitration reset gap"
  bus = BUS_IDLE & gap_open & period = PERIOD_ASYNC & !fair_enable
==>
  fair_enable := true;
end;

ruleset pattern: request_t do
  rule "link reset"
    link_resets < LINK_RESETS & (pattern != REQ_NONE -> lreq != REQ_NONE)
  ==>
    link_resets := link_resets + 1;

    -- A request cut short by the reset can still read as a complete one,
    -- so the PHY may hold any request afterwards.
    if lreq != REQ_NONE & pattern != REQ_WRREG then
      phy_request := pattern;
    end;
    lreq := REQ_NONE;
    lreq_inside := false;

    -- The PHY takes an undriven CTL after a grant as the link's release.
    if bus = BUS_LINK then
      bus := BUS_IDLE;
      sending := SEND_NONE;
    end;
    if bus = BUS_RECEIVE then
      rx_ignored := true;
    end;

    link_state := LINK_IDLE;
    iso_armed := false;
    fair_pending := false;
    fair_enable := false;
    ack_owed := false;

    cover "link reset with a packet in flight" tx_open;
    if OUTCOME_ON_SYS_RESET then
      if tx_open then
        report(OUT_MISSING);
      end;
    else
      out_toggle := false;
      out_code := OUT_MISSING;
      tx_open := false;
      undefine current;
    end;
  end;
end;

rule "bus reset"
  bus != BUS_LINK & bus_resets < BUS_RESETS
==>
  bus_resets := bus_resets + 1;
  bus := BUS_IDLE;
  undefine rx_kind;
  rx_known := false;
  undefine rx_ack;
  rx_ours := false;
  period := PERIOD_ASYNC;
  gap_open := true;
  phy_request := REQ_NONE;
  lreq := REQ_NONE;
  lreq_inside := false;
  remote_ack_due := false;
  other_ack_due := false;
  ack_owed := false;
  iso_armed := false;
  fair_enable := true;
  if BUS_RESET_CLEARS_REQUEST then
    fair_pending := false;
  end;
  if link_state = LINK_WAIT_ACK then
    report(OUT_MISSING);
  end;
end;

-- LINK TRANSMIT

rule "link ends its transmit"
  bus = BUS_LINK
==>
  bus := BUS_IDLE;
  if sending = SEND_ASYNC then
    if broadcast[current] then
      deliver(current);
      report(OUT_BROADCAST);
    else
      link_state := LINK_WAIT_ACK;
      remote_ack_due := true;
    end;
  end;
  sending := SEND_NONE;
end;

rule "ack timeout"
  link_state = LINK_WAIT_ACK & bus = BUS_IDLE & !remote_ack_due
==>
  report(OUT_MISSING);
end;

-- REMOTE NODES

ruleset code: ack_t do
  rule "destination acknowledges"
    bus = BUS_IDLE & remote_ack_due
  ==>
    remote_ack_due := false;
    begin_receive(RX_ACK);
    rx_ack := code;
    rx_ours := true;
    if code = ACK_COMPLETE | code = ACK_PENDING | code = ACK_CORRUPT then
      deliver(air_packet);
    end;
  end;

  rule "another node acknowledges"
    bus = BUS_IDLE & other_ack_due
  ==>
    other_ack_due := false;
    begin_receive(RX_ACK);
    rx_ack := code;
    rx_ours := false;
  end;
end;

rule "destination sends no ack"
  bus = BUS_IDLE & remote_ack_due
==>
  remote_ack_due := false;
end;

rule "cycle master sends a cycle start"
  bus = BUS_IDLE & gap_open & cycle_starts < CYCLE_STARTS & !remote_ack_due & !other_ack_due & !ack_owed
==>
  cycle_starts := cycle_starts + 1;
  begin_receive(RX_CYCLE_START);
end;

rule "remote node sends a request to this node"
  bus = BUS_IDLE & gap_open & period = PERIOD_ASYNC & remote_requests < REMOTE_REQUESTS & !remote_ack_due & !other_ack_due & !ack_owed
==>
  remote_requests := remote_requests + 1;
  begin_receive(RX_REQUEST);
end;

rule "another node sends a packet"
  bus = BUS_IDLE & (gap_open | period = PERIOD_ISO) & other_subactions < OTHER_SUBACTIONS & !remote_ack_due & !other_ack_due & !ack_owed
==>
  other_subactions := other_subactions + 1;
  begin_receive(RX_OTHER);
end;

rule "first quadlet received"
  bus = BUS_RECEIVE & !rx_known
==>
  rx_known := true;
end;

ruleset armed: boolean do
  rule "receive ends"
    bus = BUS_RECEIVE & rx_known &
    (rx_kind = RX_CYCLE_START -> (lreq = REQ_NONE | lreq_inside))
  ==>
    bus := BUS_IDLE;
    switch rx_kind
      case RX_CYCLE_START:
        period := PERIOD_ISO;
        if !rx_ignored then
          assert !iso_armed "isochronous packet missed its cycle";
          iso_armed := armed;
          if armed then
            assert lreq = REQ_NONE "cycle start fast path finds LREQ busy";
            send_request(REQ_ISO);
          end;
        end;
      case RX_REQUEST:
        if !rx_ignored then
          ack_owed := true;
        end;
      case RX_OTHER:
        if period = PERIOD_ASYNC then
          other_ack_due := true;
        end;
      case RX_ACK:
        if rx_ours then
          air_ack := rx_ack;
        end;
        if link_state = LINK_WAIT_ACK & !rx_ignored then
          assert ACK_ONLY_AFTER_OWN_PACKET -> rx_ours "ack of another subaction taken";
          if rx_ack = ACK_CORRUPT then
            report(OUT_MISSING);
          else
            switch rx_ack
              case ACK_COMPLETE: report(OUT_COMPLETE);
              case ACK_PENDING: report(OUT_PENDING);
              case ACK_BUSY: report(OUT_BUSY);
              case ACK_DATA_ERROR: report(OUT_DATA_ERROR);
              case ACK_TYPE_ERROR: report(OUT_TYPE_ERROR);
            end;
          end;
        end;
    end;
    undefine rx_kind;
    rx_known := false;
    undefine rx_ack;
    rx_ours := false;
  end;
end;

-- SCENARIO END

rule "scenario complete"
  committed = PACKETS & head = PACKETS & bus = BUS_IDLE & link_state = LINK_IDLE &
  sending = SEND_NONE & lreq = REQ_NONE & !ack_owed & !remote_ack_due & !other_ack_due & fifo_count = 0 & !tx_open &
  out_toggle = aq_toggle_seen
==>
  initialise();
end;

-- PROPERTIES

invariant "link drives the bus only after a grant"
  (bus = BUS_LINK) = (sending != SEND_NONE);

invariant "one packet in flight"
  ONE_OUTSTANDING -> fifo_count <= 1 & !(tx_open & fifo_count > 0);

invariant "retries bounded"
  forall p: packet_t do sends[p] <= MAX_RETRY + 1 end;

liveness "every committed packet can complete"
  head = committed;
