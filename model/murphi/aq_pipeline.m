-- ASYNC TRANSMIT QUEUE PIPELINE AND OUTCOME CROSSING

const
  PACKETS: 3;
  MAX_RETRY: 3;
  DEPTH: 4;           -- queue SRAM quadlets
  FIFO_DEPTH: 1;      -- u_txasync_fifo entries
  LINK_RESETS: 1;

  -- Each rule below is one decision of the specification. Setting one to
  -- false brings back the behaviour that produced a counterexample.
  COUNT_IN_ONE_STATEMENT: true;
  FREE_IN_EVENT_CYCLE: true;
  FIELDS_SAMPLED_ON_EVENT: true;
  READ_CREDIT: true;

type
  packet_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  index_t: 0..2;
  length_t: 1..3;
  address_t: 0..DEPTH-1;
  used_t: 0..DEPTH;
  retry_t: 0..MAX_RETRY;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  pointer_t: 0..3;    -- FIFO pointers, modulo 4
  stage_t: 0..2;
  phase_t: 0..3;

  word_t: record
    packet: packet_t;
    index: index_t;
  end;

  beat_t: record
    valid: boolean;
    word: word_t;
    first: boolean;
    last: boolean;
  end;

var
  -- CLOCKS
  core_edges: phase_t;         -- core edges since the last sys edge

  -- HOST SIDE (register file writes)
  memory: array [address_t] of word_t;
  write_pointer: address_t;
  host_words: 0..3;
  committed: packet_count_t;

  -- DESCRIPTORS AND HEAD (u_aq)
  descriptor: array [0..PACKETS-1] of length_t;
  descriptor_count: packet_count_t;
  read_pointer: address_t;
  outstanding: boolean;
  retries: retry_t;
  free_pending: boolean;       -- second stage of a two-cycle free

  -- PUSH ENGINE
  push_active: boolean;
  push_cursor: address_t;
  push_left: 0..3;
  push_first: boolean;
  stage: array [stage_t] of beat_t;

  -- TRANSMIT FIFO
  fifo: array [fifo_index_t] of beat_t;
  fifo_count: fifo_count_t;
  pushes: pointer_t;
  pops: pointer_t;
  pops_synced: pointer_t;

  -- OUTCOME CROSSING
  out_toggle: boolean;
  out_busy: boolean;
  toggle_fresh: boolean;
  busy_fresh: boolean;
  toggle_stage1: boolean;
  toggle_stage2: boolean;
  toggle_seen: boolean;
  busy_stage1: boolean;
  busy_stage2: boolean;

  -- LINK SIDE (u_link_tx)
  link_receiving: boolean;
  link_next_index: index_t;
  link_packet: packet_t;
  link_waiting: boolean;
  link_discard: boolean;
  link_resets: 0..LINK_RESETS;

  -- OBSERVERS
  freed: packet_count_t;
  used: used_t;

procedure clear_beat(var beat: beat_t);
begin
  beat.valid := false;
  undefine beat.word;
  beat.first := false;
  beat.last := false;
end;

procedure initialise();
begin
  core_edges := 0;
  for a: address_t do
    undefine memory[a];
  end;
  write_pointer := 0;
  host_words := 0;
  committed := 0;
  for i: 0..PACKETS-1 do
    undefine descriptor[i];
  end;
  descriptor_count := 0;
  read_pointer := 0;
  outstanding := false;
  retries := 0;
  free_pending := false;
  push_active := false;
  undefine push_cursor;
  push_left := 0;
  push_first := false;
  for s: stage_t do
    clear_beat(stage[s]);
  end;
  for i: fifo_index_t do
    clear_beat(fifo[i]);
  end;
  fifo_count := 0;
  pushes := 0;
  pops := 0;
  pops_synced := 0;
  out_toggle := false;
  out_busy := false;
  toggle_fresh := false;
  busy_fresh := false;
  toggle_stage1 := false;
  toggle_stage2 := false;
  toggle_seen := false;
  busy_stage1 := false;
  busy_stage2 := false;
  link_receiving := false;
  link_next_index := 0;
  undefine link_packet;
  link_waiting := false;
  link_discard := false;
  link_resets := 0;
  freed := 0;
  used := 0;
end;

startstate "reset"
  initialise();
end;

-- FREE THE HEAD PACKET

procedure free_head();
begin
  read_pointer := (read_pointer + descriptor[0]) % DEPTH;
  used := used - descriptor[0];
  for i: 0..PACKETS-2 do
    if isundefined(descriptor[i + 1]) then
      undefine descriptor[i];
    else
      descriptor[i] := descriptor[i + 1];
    end;
  end;
  undefine descriptor[PACKETS-1];
  retries := 0;
  freed := freed + 1;
end;

-- CORE EDGE
-- host_action: 0 none, 1 data write, 2 commit. The two resolve bits pick the
-- value a first synchronizer stage takes when its input has just changed.

ruleset host_action: 0..2; resolve_toggle: boolean; resolve_busy: boolean do
  rule "core edge"
    core_edges < 3 &
    (host_action = 1 -> (host_words < 3 & used < DEPTH & committed < PACKETS)) &
    (host_action = 2 -> host_words > 0) &
    (!toggle_fresh -> resolve_toggle) &
    (!busy_fresh -> resolve_busy)
  ==>
  var
    event: boolean;
    busy: boolean;
    host_write: boolean;
    commit: boolean;
    free: boolean;
    in_flight: 0..3;
    room: 0..FIFO_DEPTH;
    occupancy: pointer_t;
    was_outstanding: boolean;
    was_active: boolean;
    was_pending: boolean;
    old_count: packet_count_t;
    old_read_pointer: address_t;
    old_length: length_t;
  begin
    core_edges := core_edges + 1;
    host_write := (host_action = 1);
    commit := (host_action = 2);
    was_outstanding := outstanding;
    was_active := push_active;
    was_pending := free_pending;
    old_count := descriptor_count;
    old_read_pointer := read_pointer;
    if descriptor_count > 0 then
      old_length := descriptor[0];
    end;

    -- FIFO write from the CRC stage
    if stage[2].valid then
      assert fifo_count < FIFO_DEPTH "write into a full transmit FIFO";
      fifo[fifo_count] := stage[2];
      fifo_count := fifo_count + 1;
      pushes := (pushes + 1) % 4;
    end;

    -- read pipeline
    stage[2] := stage[1];
    stage[1] := stage[0];
    clear_beat(stage[0]);
    in_flight := 0;
    for s: stage_t do
      if stage[s].valid then
        in_flight := in_flight + 1;
      end;
    end;

    -- outcome synchronizer and edge detect
    event := (toggle_stage2 != toggle_seen);
    if FIELDS_SAMPLED_ON_EVENT then
      busy := out_busy;
    else
      busy := busy_stage2;
    end;
    toggle_seen := toggle_stage2;
    toggle_stage2 := toggle_stage1;
    if resolve_toggle then
      toggle_stage1 := out_toggle;
    else
      toggle_stage1 := !out_toggle;
    end;
    toggle_fresh := false;
    busy_stage2 := busy_stage1;
    if resolve_busy then
      busy_stage1 := out_busy;
    else
      busy_stage1 := !out_busy;
    end;
    busy_fresh := false;

    -- outcome decision
    free := false;
    if was_pending then
      free_head();
      free := true;
      free_pending := false;
    end;
    if event then
      assert was_outstanding "outcome with no packet outstanding";
      assert busy = out_busy "outcome taken with a stale ack field";
      cover "outcome while the push is still reading" was_active;
      cover "retry after busy" busy & retries < MAX_RETRY;
      cover "fourth busy frees the packet" busy & retries = MAX_RETRY;
      if busy & retries < MAX_RETRY then
        retries := retries + 1;
      elsif FREE_IN_EVENT_CYCLE then
        free_head();
        free := true;
      else
        free_pending := true;
      end;
      outstanding := false;
    end;

    -- host write and commit
    if host_write then
      memory[write_pointer].packet := committed;
      memory[write_pointer].index := host_words;
      write_pointer := (write_pointer + 1) % DEPTH;
      host_words := host_words + 1;
      used := used + 1;
    end;
    if commit then
      descriptor[descriptor_count - (free ? 1 : 0)] := host_words;
      committed := committed + 1;
      host_words := 0;
    end;
    cover "commit and free in one edge" commit & free;
    if COUNT_IN_ONE_STATEMENT then
      descriptor_count := descriptor_count + (commit ? 1 : 0) - (free ? 1 : 0);
    elsif commit then
      descriptor_count := descriptor_count + 1;
    elsif free then
      descriptor_count := descriptor_count - 1;
    end;

    -- push engine, from the register values before this edge
    occupancy := (pushes + 4 - pops_synced) % 4;
    if occupancy >= FIFO_DEPTH then
      room := 0;
    else
      room := FIFO_DEPTH - occupancy;
    end;
    if !was_outstanding & old_count > 0 & !was_active then
      push_active := true;
      push_cursor := old_read_pointer;
      push_left := old_length;
      push_first := true;
      outstanding := true;
    elsif was_active then
      cover "host write holds off a read" host_write;
      if !host_write & (READ_CREDIT -> room > in_flight) & (!READ_CREDIT -> room > 0) then
        stage[0].valid := true;
        stage[0].word := memory[push_cursor];
        stage[0].first := push_first;
        stage[0].last := (push_left = 1);
        push_cursor := (push_cursor + 1) % DEPTH;
        push_left := push_left - 1;
        push_first := false;
        if push_left = 0 then
          push_active := false;
          undefine push_cursor;
        end;
      end;
    end;

    pops_synced := pops;
  end;
end;

-- SYS EDGE

ruleset respond: boolean; busy: boolean; reset: boolean do
  rule "sys edge"
    core_edges >= 2 &
    (busy -> respond) &
    (respond -> link_waiting) &
    (reset -> link_resets < LINK_RESETS & !respond)
  ==>
  var
    beat: beat_t;
  begin
    core_edges := 0;

    -- outcome of the packet sent
    if respond then
      assert toggle_seen = out_toggle & toggle_stage2 = out_toggle "outcome changed before the last one was taken";
      out_toggle := !out_toggle;
      toggle_fresh := true;
      if out_busy != busy then
        busy_fresh := true;
      end;
      out_busy := busy;
      link_waiting := false;
    end;

    -- link reset reports missing for a packet in flight and drops its rest
    if reset then
      link_resets := link_resets + 1;
      if link_receiving | link_waiting then
        assert toggle_seen = out_toggle & toggle_stage2 = out_toggle "outcome changed before the last one was taken";
        out_toggle := !out_toggle;
        toggle_fresh := true;
        if out_busy then
          busy_fresh := true;
        end;
        out_busy := false;
        link_discard := link_receiving;
        link_receiving := false;
        link_waiting := false;
        undefine link_packet;
      end;
    end;

    -- pop one word
    if !reset & fifo_count > 0 then
      beat := fifo[0];
      for i: fifo_index_t do
        if i < FIFO_DEPTH - 1 then
          fifo[i] := fifo[i + 1];
        end;
      end;
      clear_beat(fifo[FIFO_DEPTH - 1]);
      fifo_count := fifo_count - 1;
      pops := (pops + 1) % 4;

      if link_discard & beat.first then
        link_discard := false;
      end;
      if !link_discard then
        if beat.first then
          assert !link_receiving & !link_waiting "packet starts inside another";
          assert beat.word.packet = freed "packet sent out of order or after it was freed";
          link_receiving := true;
          link_packet := beat.word.packet;
          link_next_index := 0;
        end;
        assert link_receiving "word outside a packet";
        assert beat.word.packet = link_packet & beat.word.index = link_next_index "wrong word in packet";
        if beat.last then
          link_receiving := false;
          link_waiting := true;
          undefine link_packet;
        else
          link_next_index := link_next_index + 1;
        end;
      end;
    end;
  end;
end;

-- SCENARIO END

rule "scenario complete"
  committed = PACKETS & freed = PACKETS & !outstanding & !push_active & fifo_count = 0 &
  !link_receiving & !link_waiting & toggle_seen = out_toggle & toggle_stage2 = out_toggle &
  !stage[0].valid & !stage[1].valid & !stage[2].valid & !free_pending
==>
  initialise();
end;

-- PROPERTIES

invariant "descriptor count matches commits and frees"
  descriptor_count = committed - freed;

invariant "queue never holds more than it can"
  used <= DEPTH;

liveness "every committed packet is freed"
  freed = committed;
