const
  LANES: 4;
  BEATS: 4;
  ROB_ENTRIES: 4;
  HDR_ENTRIES: 3;
  LANE_HDR_CREDITS: 2;
  CPL_QUEUE_DEPTH: 2;
  WRITE_BEATS: 2;
  OUT_DEPTH: 2;
  GRANT_MASK: 2;
  SCRIPT_LENGTH: 6;
  SCENARIOS: 5;
  LANE_CREDIT: true;
  -- 0 in the checked model, other values select the variants of model-negative
  MUTATION: 0;

type
  lane_t: 0..LANES-1;
  beat_t: 0..BEATS-1;
  entry_t: 0..ROB_ENTRIES-1;
  hdr_t: 0..HDR_ENTRIES-1;
  index_t: 0..SCRIPT_LENGTH;
  scenario_t: 0..SCENARIOS-1;
  op_t: enum { READ, WRITE };
  check_t: enum { CLEAN, PAYLOAD_ERROR, CONTROL_ERROR };
  stage_t: enum { IDLE, STAGED, SENDING };

  request_t: record
    op: op_t;
    lane: lane_t;
    check: check_t;
  end;

  beat_id_t: record
    entry: entry_t;
    beat: beat_t;
  end;

  hdr_entry_t: record
    busy: boolean;
    entry: entry_t;
    next: hdr_t;
  end;

  lane_state_t: record
    head: hdr_t;
    tail: hdr_t;
    listed: 0..LANE_HDR_CREDITS;
    credit: 0..LANE_HDR_CREDITS;
    stage: stage_t;
    staged: hdr_t;
    left: 0..WRITE_BEATS;
    grant: boolean;
    seen: boolean;
    mask: 0..GRANT_MASK;
    top_credit: 0..CPL_QUEUE_DEPTH;
    bcast_valid: boolean;
    bcast: beat_id_t;
    pulse: boolean;
    queue: array [0..CPL_QUEUE_DEPTH-1] of beat_id_t;
    queued: 0..CPL_QUEUE_DEPTH;
    waiting: array [0..ROB_ENTRIES-1] of entry_t;
    waits: 0..ROB_ENTRIES;
  end;

  rob_entry_t: record
    busy: boolean;
    index: 0..SCRIPT_LENGTH-1;
    failed: boolean;
    done: boolean;
    written: array [beat_t] of boolean;
    row: array [beat_t] of beat_id_t;
    delivered: 0..BEATS;
  end;

  out_beat_t: record
    entry: entry_t;
    beat: beat_t;
    index: 0..SCRIPT_LENGTH-1;
    last: boolean;
    data: beat_id_t;
  end;

var
  scenario: scenario_t;
  requests: array [0..SCRIPT_LENGTH-1] of request_t;
  burst: boolean;
  stall: boolean;
  fatal: boolean;
  sent: index_t;
  skid_valid: boolean;
  skid: 0..SCRIPT_LENGTH-1;
  table_valid: boolean;
  table_hdr: hdr_t;
  table_entry: entry_t;
  table_index: 0..SCRIPT_LENGTH-1;
  hdr: array [hdr_t] of hdr_entry_t;
  lane: array [lane_t] of lane_state_t;
  rob: array [entry_t] of rob_entry_t;
  head: entry_t;
  count: 0..ROB_ENTRIES;
  issue_entry: entry_t;
  issue_beat: beat_t;
  read_valid: boolean;
  read: out_beat_t;
  data_valid: boolean;
  data: out_beat_t;
  out: array [0..OUT_DEPTH-1] of out_beat_t;
  out_count: 0..OUT_DEPTH;
  expect: index_t;
  expect_beat: beat_t;

-- request sequences; the model leaves every cycle of their timing free
function script(s: scenario_t; k: 0..SCRIPT_LENGTH-1): request_t;
var
  r: request_t;
  ops: array [0..SCRIPT_LENGTH-1] of op_t;
  lanes: array [0..SCRIPT_LENGTH-1] of lane_t;
begin
  for i: 0..SCRIPT_LENGTH-1 do
    ops[i] := READ;
  end;
  r.check := CLEAN;
  switch s
  case 0:
    -- four lanes at once, then two more reads into reused entries
    lanes[0] := 0; lanes[1] := 1; lanes[2] := 2; lanes[3] := 3; lanes[4] := 0; lanes[5] := 1;
  case 1:
    -- a write completion among read bursts shifts the lanes' phases
    lanes[0] := 0; lanes[1] := 1; lanes[2] := 2; lanes[3] := 2; lanes[4] := 3; lanes[5] := 0;
    ops[2] := WRITE;
  case 2:
    -- one lane: linked list, lane credit and two entries interleaved
    lanes[0] := 0; lanes[1] := 0; lanes[2] := 0; lanes[3] := 0; lanes[4] := 1; lanes[5] := 0;
    ops[1] := WRITE; ops[4] := WRITE;
  case 3:
    -- payload parity error in the middle of a lane list
    lanes[0] := 0; lanes[1] := 0; lanes[2] := 0; lanes[3] := 1; lanes[4] := 0; lanes[5] := 1;
    if k = 1 then
      r.check := PAYLOAD_ERROR;
    end;
  case 4:
    -- control parity error while other packets and beats are in flight
    lanes[0] := 0; lanes[1] := 1; lanes[2] := 0; lanes[3] := 1; lanes[4] := 0; lanes[5] := 1;
    ops[1] := WRITE;
    if k = 2 then
      r.check := CONTROL_ERROR;
    end;
  end;
  r.op := ops[k];
  r.lane := lanes[k];
  return r;
end;

function op_of(k: 0..SCRIPT_LENGTH-1): op_t;
begin
  return requests[k].op;
end;

function lane_of(k: 0..SCRIPT_LENGTH-1): lane_t;
begin
  return requests[k].lane;
end;

function check_of(k: 0..SCRIPT_LENGTH-1): check_t;
begin
  return requests[k].check;
end;

function request_beats(op: op_t): 1..WRITE_BEATS;
begin
  if op = WRITE then
    return WRITE_BEATS;
  end;
  return 1;
end;

-- completion beats the host receives for an entry
function release_beats(e: entry_t): 1..BEATS;
begin
  if op_of(rob[e].index) = READ & !rob[e].failed then
    return BEATS;
  end;
  return 1;
end;

function allocated(e: entry_t): boolean;
begin
  return (e + ROB_ENTRIES - head) % ROB_ENTRIES < count;
end;

-- a lane in burst mode sends the rest of an entry on every cycle it has a
-- credit
function must_deliver(l: lane_t): boolean;
begin
  return burst & lane[l].waits > 0 & rob[lane[l].waiting[0]].delivered > 0
    & (!LANE_CREDIT | lane[l].top_credit > 0);
end;

function can_deliver(l: lane_t; d: boolean): boolean;
begin
  if !d then
    return true;
  end;
  if LANE_CREDIT & lane[l].top_credit = 0 then
    return false;
  end;
  return lane[l].waits > 0;
end;

function hdr_refs(i: hdr_t): 0..HDR_ENTRIES + LANES * 2;
var
  n: 0..HDR_ENTRIES + LANES * 2;
  j: hdr_t;
begin
  n := 0;
  for l: lane_t do
    if lane[l].listed > 0 then
      j := lane[l].head;
      for k := 1 to LANE_HDR_CREDITS do
        if k <= lane[l].listed then
          if j = i then
            n := n + 1;
          end;
          if k < lane[l].listed then
            j := hdr[j].next;
          end;
        end;
      end;
    end;
    if lane[l].stage != IDLE & lane[l].staged = i then
      n := n + 1;
    end;
  end;
  if table_valid & table_hdr = i then
    n := n + 1;
  end;
  return n;
end;

procedure free_rob_entry(e: entry_t);
begin
  rob[e].busy := false;
  undefine rob[e].index;
  undefine rob[e].failed;
  undefine rob[e].done;
  undefine rob[e].written;
  undefine rob[e].row;
  undefine rob[e].delivered;
end;

procedure free_hdr(i: hdr_t);
begin
  hdr[i].busy := false;
  undefine hdr[i].entry;
  undefine hdr[i].next;
end;

procedure start(s: scenario_t);
begin
  scenario := s;
  for k: 0..SCRIPT_LENGTH-1 do
    requests[k] := script(s, k);
  end;

  -- the first two scenarios send each entry's beats back to back with
  -- host_cpl_ready high, the others leave every beat and host_cpl_ready free
  burst := s <= 1;
  stall := s >= 2;
  fatal := false;
  sent := 0;
  skid_valid := false;
  undefine skid;
  table_valid := false;
  undefine table_hdr;
  undefine table_entry;
  undefine table_index;
  for i: hdr_t do
    free_hdr(i);
  end;
  for l: lane_t do
    undefine lane[l].head;
    undefine lane[l].tail;
    lane[l].listed := 0;
    lane[l].credit := LANE_HDR_CREDITS;
    lane[l].stage := IDLE;
    undefine lane[l].staged;
    undefine lane[l].left;
    lane[l].grant := false;
    lane[l].seen := false;
    lane[l].mask := 0;
    lane[l].top_credit := CPL_QUEUE_DEPTH;
    lane[l].bcast_valid := false;
    undefine lane[l].bcast;
    lane[l].pulse := false;
    undefine lane[l].queue;
    lane[l].queued := 0;
    undefine lane[l].waiting;
    lane[l].waits := 0;
  end;
  for e: entry_t do
    free_rob_entry(e);
  end;
  head := 0;
  count := 0;
  issue_entry := 0;
  issue_beat := 0;
  read_valid := false;
  undefine read;
  data_valid := false;
  undefine data;
  undefine out;
  out_count := 0;
  expect := 0;
  expect_beat := 0;
end;

ruleset s: scenario_t do
  startstate "core reset released"
  begin
    start(s);
  end;
endruleset;

-- one clock cycle; the arguments are the inputs of the cycle: a new host
-- request, host_cpl_ready, a completion beat per lane, and whether the lanes
-- that send take the second oldest entry waiting at memory instead of the
-- oldest
ruleset push: boolean; ready: boolean; other: boolean; d0: boolean; d1: boolean; d2: boolean; d3: boolean do
  rule "clock"
    (push -> (!skid_valid & !fatal & sent < SCRIPT_LENGTH))
    & (ready -> (out_count > 0 & !fatal))
    & (other -> (!burst & exists l: lane_t do lane[l].waits > 1 end))
    & can_deliver(0, d0) & can_deliver(1, d1) & can_deliver(2, d2) & can_deliver(3, d3)
    & (must_deliver(0) -> d0) & (must_deliver(1) -> d1)
    & (must_deliver(2) -> d2) & (must_deliver(3) -> d3)
    & (!stall -> (ready | out_count = 0 | fatal))
  ==>
  var
    choice: array [lane_t] of boolean;
    chosen: array [lane_t] of 0..ROB_ENTRIES;
    choice_slot: array [lane_t] of 0..1;
    fatal_now: boolean;
    free_now: array [hdr_t] of boolean;
    credit_now: array [lane_t] of 0..LANE_HDR_CREDITS;
    stage_now: array [lane_t] of stage_t;
    count_now: 0..ROB_ENTRIES;
    head_now: entry_t;
    out_now: 0..OUT_DEPTH;
    read_moved: boolean;
    data_moved: boolean;
    bank_busy: array [beat_t] of boolean;
    popped: array [lane_t] of boolean;
    b: beat_id_t;
    e: entry_t;
    i: hdr_t;
    r: request_t;
    ready_to_issue: boolean;
    last: boolean;
  begin
    -- start-of-cycle values that later stages of this cycle must not see
    -- updated
    choice[0] := d0;
    choice[1] := d1;
    choice[2] := d2;
    choice[3] := d3;
    for l: lane_t do
      choice_slot[l] := 0;
      if !choice[l] then
        chosen[l] := ROB_ENTRIES;
      elsif other & lane[l].waits > 1 then
        chosen[l] := lane[l].waiting[1];
        choice_slot[l] := 1;
      else
        chosen[l] := lane[l].waiting[0];
      end;
      credit_now[l] := lane[l].credit;
      stage_now[l] := lane[l].stage;
    end;
    for k: hdr_t do
      free_now[k] := !hdr[k].busy;
    end;
    fatal_now := fatal;
    count_now := count;
    head_now := head;
    out_now := out_count;

    -- host output
    if ready then
      alias o: out[0] do
        assert o.index = expect "completion out of request order";
        assert o.beat = expect_beat "completion beat out of order";
        assert o.last = (expect_beat = (op_of(o.index) = READ
          & check_of(o.index) = CLEAN ? BEATS - 1 : 0)) "completion length wrong";
        if op_of(o.index) = READ & check_of(o.index) = CLEAN then
          assert !isundefined(o.data.entry) "beat released before it was written";
          assert o.data.entry = o.entry & o.data.beat = o.beat "beat released with another beat's data";
        end;
        if o.last then
          expect := expect + 1;
          expect_beat := 0;
        else
          expect_beat := expect_beat + 1;
        end;
      end;
      for k := 0 to OUT_DEPTH - 1 do
        if k + 1 < out_count then
          out[k] := out[k + 1];
        end;
      end;
      out_count := out_count - 1;
      undefine out[out_count];
    end;

    -- read data into the output skid buffer, which counts as full from the
    -- start of the cycle so that host_cpl_ready only loads registers
    data_moved := false;
    if data_valid & out_now < OUT_DEPTH then
      out[out_count] := data;
      out_count := out_count + 1;
      data_valid := false;
      undefine data;
      data_moved := true;
    end;

    -- macro output into the read data register; a held read repeats its
    -- address, and the entry is freed when its last beat leaves the macro
    read_moved := false;
    if read_valid & !data_valid then
      data := read;
      if op_of(read.index) = READ & !rob[read.entry].failed then
        if rob[read.entry].written[read.beat] then
          data.data := rob[read.entry].row[read.beat];
        else
          undefine data.data;
        end;
      else
        undefine data.data;
      end;
      data_valid := true;
      if read.last then
        free_rob_entry(read.entry);
        head := (head + 1) % ROB_ENTRIES;
        count := count - 1;
      end;
      read_valid := false;
      undefine read;
      read_moved := true;
    end;

    -- head read of the next written beat
    if !fatal_now & !read_valid & (issue_entry + ROB_ENTRIES - head_now) % ROB_ENTRIES < count_now then
      e := issue_entry;
      if release_beats(e) = 1 then
        ready_to_issue := rob[e].done;
      else
        ready_to_issue := rob[e].written[issue_beat];
      end;
      if MUTATION = 3 & !ready_to_issue & issue_beat = 0 then
        e := (issue_entry + 1) % ROB_ENTRIES;
        if (e + ROB_ENTRIES - head_now) % ROB_ENTRIES < count_now & release_beats(e) = 1 then
          ready_to_issue := rob[e].done;
        end;
      end;
      if ready_to_issue then
        last := issue_beat = release_beats(e) - 1;
        read_valid := true;
        read.entry := e;
        read.beat := issue_beat;
        read.index := rob[e].index;
        read.last := last;
        undefine read.data;
        if last then
          issue_entry := (e + 1) % ROB_ENTRIES;
          issue_beat := 0;
        else
          issue_beat := issue_beat + 1;
        end;
      end;
    end;

    -- bank scheduler: only a lane queue's head is eligible, one write per
    -- bank, the reorder head's beat first, then the lowest lane
    for k: beat_t do
      bank_busy[k] := false;
    end;
    for l: lane_t do
      popped[l] := false;
    end;
    if fatal_now then
      for l: lane_t do
        if lane[l].queued > 0 & MUTATION != 4 then
          popped[l] := true;
        end;
      end;
    else
      for pass: 0..1 do
        for l: lane_t do
          if lane[l].queued > 0 & !popped[l] then
            b := lane[l].queue[0];
            assert rob[b.entry].busy "completion beat for a free reorder entry";
            if release_beats(b.entry) = 1 then
              if pass = 1 then
                rob[b.entry].done := true;
                popped[l] := true;
              end;
            elsif !bank_busy[b.beat] & (pass = 1 | b.entry = issue_entry) then
              assert !rob[b.entry].written[b.beat] "beat written twice";
              rob[b.entry].written[b.beat] := true;
              if MUTATION = 1 then
                rob[b.entry].row[(b.beat + 1) % BEATS] := b;
              else
                rob[b.entry].row[b.beat] := b;
              end;
              bank_busy[b.beat] := true;
              popped[l] := true;
            end;
          end;
        end;
      end;
    end;

    -- lane queues: departures, then the beat from the broadcast register;
    -- the credit pulse is registered
    for l: lane_t do
      alias q: lane[l] do
        if popped[l] then
          for k := 0 to CPL_QUEUE_DEPTH - 1 do
            if k + 1 < q.queued then
              q.queue[k] := q.queue[k + 1];
            end;
          end;
          q.queued := q.queued - 1;
          undefine q.queue[q.queued];
        end;
        if q.bcast_valid then
          assert q.queued < CPL_QUEUE_DEPTH "lane completion queue overflow, beat lost";
          q.queue[q.queued] := q.bcast;
          q.queued := q.queued + 1;
        end;

        -- top: credit count, and the next beat into the broadcast register
        if q.pulse & LANE_CREDIT then
          q.top_credit := q.top_credit + 1;
        end;
        q.pulse := popped[l];
        if chosen[l] < ROB_ENTRIES then
          if LANE_CREDIT then
            q.top_credit := q.top_credit - 1;
          end;
          q.bcast_valid := true;
          q.bcast.entry := chosen[l];
          q.bcast.beat := rob[chosen[l]].delivered;
          rob[chosen[l]].delivered := rob[chosen[l]].delivered + 1;
          if rob[chosen[l]].delivered = release_beats(chosen[l]) then
            for k := 0 to ROB_ENTRIES - 1 do
              if k >= choice_slot[l] & k + 1 < q.waits then
                q.waiting[k] := q.waiting[k + 1];
              end;
            end;
            q.waits := q.waits - 1;
            undefine q.waiting[q.waits];
          end;
        else
          q.bcast_valid := false;
          undefine q.bcast;
        end;
      end;
    end;

    -- lane output: beats of a granted packet, then the header entry is free
    for l: lane_t do
      alias q: lane[l] do
        if stage_now[l] = SENDING then
          q.left := q.left - 1;
          if q.left = 0 then
            e := hdr[q.staged].entry;
            rob[e].delivered := 0;
            q.waiting[q.waits] := e;
            q.waits := q.waits + 1;
            free_hdr(q.staged);
            q.credit := q.credit + 1;
            q.stage := IDLE;
            undefine q.staged;
            undefine q.left;
          end;
        end;
        if q.grant then
          assert stage_now[l] = STAGED "grant without a pending packet";
          q.stage := SENDING;
          q.left := request_beats(op_of(rob[hdr[q.staged].entry].index));
          if MUTATION = 2 then
            hdr[q.staged].busy := false;
          end;
        end;
      end;
    end;

    -- lane stage: take the head of the lane list and check its parity
    for l: lane_t do
      alias q: lane[l] do
        if !fatal_now & stage_now[l] = IDLE & q.listed > 0 then
          i := q.head;
          e := hdr[i].entry;
          if q.listed > 1 then
            q.head := hdr[i].next;
          else
            undefine q.head;
            undefine q.tail;
          end;
          q.listed := q.listed - 1;
          r := requests[rob[e].index];
          if r.check = CLEAN then
            q.stage := STAGED;
            q.staged := i;
          elsif r.check = PAYLOAD_ERROR then
            rob[e].failed := true;
            rob[e].done := true;
            free_hdr(i);
            q.credit := q.credit + 1;
          else
            fatal := true;
          end;
        end;
      end;
    end;

    -- header write: link the entry at the tail of its lane list
    if table_valid then
      r := requests[table_index];
      alias q: lane[r.lane] do
        hdr[table_hdr].entry := table_entry;
        undefine hdr[table_hdr].next;
        if q.listed = 0 then
          q.head := table_hdr;
        else
          hdr[q.tail].next := table_hdr;
        end;
        q.tail := table_hdr;
        q.listed := q.listed + 1;
      end;
      table_valid := false;
      undefine table_hdr;
      undefine table_entry;
      undefine table_index;
    end;

    -- accept: reorder entry, header entry and lane credit all free
    if skid_valid & !fatal_now & count_now < ROB_ENTRIES
      & credit_now[lane_of(skid)] > 0
      & exists k: hdr_t do free_now[k] end then
      r := requests[skid];
      i := 0;
      while !free_now[i] do
        i := i + 1;
      end;
      assert hdr_refs(i) = 0 "header entry allocated twice";
      e := (head_now + count_now) % ROB_ENTRIES;
      assert !rob[e].busy "reorder entry allocated twice";
      hdr[i].busy := true;
      lane[r.lane].credit := lane[r.lane].credit - 1;
      rob[e].busy := true;
      rob[e].index := skid;
      rob[e].failed := false;
      rob[e].done := false;
      for k: beat_t do
        rob[e].written[k] := false;
      end;
      undefine rob[e].delivered;
      count := count + 1;
      table_valid := true;
      table_hdr := i;
      table_entry := e;
      table_index := skid;
      skid_valid := false;
      undefine skid;
    end;

    -- host request into the input skid buffer
    if push then
      skid_valid := true;
      skid := sent;
      sent := sent + 1;
    end;

    -- top: registered view of pending, and a grant as soon as it is seen,
    -- masked for the cycles in which the view can still be stale
    for l: lane_t do
      alias q: lane[l] do
        q.grant := q.seen & q.mask = 0;
        if q.grant then
          q.mask := GRANT_MASK;
        elsif q.mask > 0 then
          q.mask := q.mask - 1;
        end;
        q.seen := stage_now[l] = STAGED;
      end;
    end;
  end;
endruleset;

-- every request released: start the scenario again
rule "scenario complete"
  expect = SCRIPT_LENGTH & count = 0
==>
begin
  start(scenario);
end;

-- after a control parity error the partition must still drain its lanes and
-- hand every credit back; only then may the core reset end the scenario
rule "fatal drained"
  fatal
  & forall l: lane_t do
      lane[l].queued = 0 & !lane[l].bcast_valid & !lane[l].pulse
      & lane[l].top_credit = CPL_QUEUE_DEPTH & lane[l].stage != SENDING
      & lane[l].waits = 0
    end
==>
begin
  start(scenario);
end;

invariant "lane completion credits"
  !LANE_CREDIT | forall l: lane_t do
    lane[l].top_credit + (lane[l].bcast_valid ? 1 : 0) + lane[l].queued
      + (lane[l].pulse ? 1 : 0) = CPL_QUEUE_DEPTH
  end;
