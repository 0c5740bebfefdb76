const
  HOSTS: 2;
  CHANNELS: 2;
  ROB_ENTRIES: 2;
  HDR_ENTRIES: 2;
  LANE_HDR_CREDITS: 1;
  READ_BEATS: 2;
  WRITE_BEATS: 2;
  CH_REQ_CREDITS: 2;
  CH_CPL_CREDITS: 1;
  CPL_QUEUE_DEPTH: 1;
  PARTNER_JOBS: 1;
  TAGS: 2;
  MAX_WEIGHT: 2;
  HOLD_WINNER: true;
  FAULTS: true;
  RESETS: 1;
  -- 0 in the checked model, other values select the variants of model-negative
  MUTATION: 0;

type
  host_t: 0..HOSTS-1;
  channel_t: 0..CHANNELS-1;
  entry_t: 0..ROB_ENTRIES-1;
  hdr_t: 0..HDR_ENTRIES-1;
  tag_t: 0..TAGS-1;
  beat_t: 0..READ_BEATS-1;
  op_t: enum { READ, WRITE };
  status_t: enum { OK, ACCESS_ERROR, PARITY_ERROR };
  check_t: enum { CLEAN, PAYLOAD_ERROR, CONTROL_ERROR };

  packet_t: record
    host: host_t;
    entry: entry_t;
    op: op_t;
    tag: tag_t;
  end;

  job_t: record
    host: host_t;
    entry: entry_t;
    op: op_t;
    tag: tag_t;
    beat: beat_t;
  end;

  cpl_t: record
    host: host_t;
    entry: entry_t;
    beat: beat_t;
    last: boolean;
    tag: tag_t;
  end;

  rob_entry_t: record
    busy: boolean;
    tag: tag_t;
    op: op_t;
    addr: channel_t;
    status: status_t;
    sent: boolean;
    executed: boolean;
    written: 0..READ_BEATS;
  end;

  hdr_entry_t: record
    busy: boolean;
    entry: entry_t;
  end;

  lane_t: record
    list: array [0..LANE_HDR_CREDITS-1] of hdr_t;
    listed: 0..LANE_HDR_CREDITS;
    credit: 0..LANE_HDR_CREDITS;
    staged: boolean;
    stage: hdr_t;
    queue: array [0..CPL_QUEUE_DEPTH-1] of cpl_t;
    queued: 0..CPL_QUEUE_DEPTH;
  end;

  partition_t: record
    fatal: boolean;
    skid_valid: boolean;
    skid_tag: tag_t;
    skid_op: op_t;
    skid_addr: channel_t;
    rob: array [entry_t] of rob_entry_t;
    count: 0..ROB_ENTRIES;
    released: beat_t;
    hdr: array [hdr_t] of hdr_entry_t;
    lane: array [channel_t] of lane_t;
  end;

  host_port_t: record
    beat: beat_t;
    outstanding: 0..TAGS;
    op: array [tag_t] of op_t;
  end;

  channel_state_t: record
    pointer: host_t;
    run: 0..MAX_WEIGHT;
    held: boolean;
    credits: 0..CH_REQ_CREDITS;
    link: array [0..CH_REQ_CREDITS-1] of packet_t;
    linked: 0..CH_REQ_CREDITS;
    jobs: array [0..PARTNER_JOBS-1] of job_t;
    jobbed: 0..PARTNER_JOBS;
    partner_credits: 0..CH_CPL_CREDITS;
    cpl: array [0..CH_CPL_CREDITS-1] of cpl_t;
    cpl_count: 0..CH_CPL_CREDITS;
    lane_credit: array [host_t] of 0..CPL_QUEUE_DEPTH;
  end;

var
  host: array [host_t] of host_port_t;
  part: array [host_t] of partition_t;
  chan: array [channel_t] of channel_state_t;
  passed: 0..MAX_WEIGHT * HOSTS;
  faults_left: 0..1;
  resets_left: 0..RESETS;

function weight(h: host_t): 1..MAX_WEIGHT;
begin
  if h = HOSTS - 1 then
    return MAX_WEIGHT;
  end;
  return 1;
end;

-- host 0 sends to every channel, the others to channel 0 only
function routed(h: host_t; c: channel_t): boolean;
begin
  return h = 0 | c = 0;
end;

function wait_bound(h: host_t): 0..MAX_WEIGHT * HOSTS;
var
  sum: 0..MAX_WEIGHT * HOSTS;
begin
  sum := 0;
  for o: host_t do
    if o != h then
      sum := sum + weight(o);
    end;
  end;
  return sum;
end;

function beats(op: op_t): 1..WRITE_BEATS;
begin
  if op = WRITE then
    return WRITE_BEATS;
  end;
  return 1;
end;

function cpl_beats(op: op_t; status: status_t): 1..READ_BEATS;
begin
  if op = READ & status = OK then
    return READ_BEATS;
  end;
  return 1;
end;

function pending(h: host_t; c: channel_t): boolean;
begin
  return part[h].lane[c].staged;
end;

function staged_op(h: host_t; c: channel_t): op_t;
begin
  return part[h].rob[part[h].hdr[part[h].lane[c].stage].entry].op;
end;

function fits(h: host_t; c: channel_t): boolean;
begin
  return beats(staged_op(h, c)) <= chan[c].credits;
end;

function candidate(h: host_t; c: channel_t): boolean;
begin
  if HOLD_WINNER then
    return pending(h, c);
  end;
  return pending(h, c) & fits(h, c);
end;

-- weighted round robin: keep the current host up to its weight, then the
-- next candidate in host order
function winner(c: channel_t): host_t;
var
  p: host_t;
  h: host_t;
begin
  p := chan[c].pointer;
  if chan[c].held then
    return p;
  end;
  if candidate(p, c) & chan[c].run < weight(p) then
    return p;
  end;
  for i := 1 to HOSTS do
    h := (p + i) % HOSTS;
    if candidate(h, c) then
      return h;
    end;
  end;
  error "winner without a candidate";
end;


function hdr_refs(h: host_t; i: hdr_t): 0..HDR_ENTRIES * CHANNELS;
var
  n: 0..HDR_ENTRIES * CHANNELS;
begin
  n := 0;
  for c: channel_t do
    for k := 0 to LANE_HDR_CREDITS - 1 do
      if k < part[h].lane[c].listed & part[h].lane[c].list[k] = i then
        n := n + 1;
      end;
    end;
    if part[h].lane[c].staged & part[h].lane[c].stage = i then
      n := n + 1;
    end;
  end;
  return n;
end;

function entry_refs(h: host_t; e: entry_t): 0..HDR_ENTRIES + CHANNELS * (CH_REQ_CREDITS + PARTNER_JOBS);
var
  n: 0..HDR_ENTRIES + CHANNELS * (CH_REQ_CREDITS + PARTNER_JOBS);
begin
  n := 0;
  for i: hdr_t do
    if part[h].hdr[i].busy & part[h].hdr[i].entry = e then
      n := n + 1;
    end;
  end;
  for c: channel_t do
    for k := 0 to CH_REQ_CREDITS - 1 do
      if k < chan[c].linked & chan[c].link[k].host = h & chan[c].link[k].entry = e then
        n := n + 1;
      end;
    end;
    for k := 0 to PARTNER_JOBS - 1 do
      if k < chan[c].jobbed & chan[c].jobs[k].host = h & chan[c].jobs[k].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function link_beats(c: channel_t): 0..CH_REQ_CREDITS * WRITE_BEATS;
var
  n: 0..CH_REQ_CREDITS * WRITE_BEATS;
begin
  n := 0;
  for k := 0 to CH_REQ_CREDITS - 1 do
    if k < chan[c].linked then
      n := n + beats(chan[c].link[k].op);
    end;
  end;
  return n;
end;

procedure clear_rob_entry(var r: rob_entry_t);
begin
  r.busy := false;
  undefine r.tag;
  undefine r.op;
  undefine r.addr;
  undefine r.status;
  undefine r.sent;
  undefine r.executed;
  undefine r.written;
end;

procedure init_host(h: host_t);
begin
  host[h].beat := 0;
  host[h].outstanding := 0;
  undefine host[h].op;

  part[h].fatal := false;
  part[h].skid_valid := false;
  undefine part[h].skid_tag;
  undefine part[h].skid_op;
  undefine part[h].skid_addr;
  for e: entry_t do
    clear_rob_entry(part[h].rob[e]);
  end;
  part[h].count := 0;
  part[h].released := 0;
  for i: hdr_t do
    part[h].hdr[i].busy := false;
    undefine part[h].hdr[i].entry;
  end;
  for c: channel_t do
    undefine part[h].lane[c].list;
    part[h].lane[c].listed := 0;
    part[h].lane[c].credit := LANE_HDR_CREDITS;
    part[h].lane[c].staged := false;
    undefine part[h].lane[c].stage;
    undefine part[h].lane[c].queue;
    part[h].lane[c].queued := 0;
  end;
end;

procedure init_channel(c: channel_t);
begin
  chan[c].pointer := 0;
  chan[c].run := 0;
  chan[c].held := false;
  for h: host_t do
    chan[c].lane_credit[h] := CPL_QUEUE_DEPTH;
  end;
  chan[c].credits := CH_REQ_CREDITS;
  undefine chan[c].link;
  chan[c].linked := 0;
  undefine chan[c].jobs;
  chan[c].jobbed := 0;
  chan[c].partner_credits := CH_CPL_CREDITS;
  undefine chan[c].cpl;
  chan[c].cpl_count := 0;
end;

-- The reorder head and the oldest tag of a host are renamed to 0 after every
-- release. Both are only compared and stepped, so the renaming keeps every
-- behaviour and removes the rotation from the state count.
procedure retire(h: host_t);
begin
  assert entry_refs(h, 0) = 0 "released reorder entry still referenced";
  for k: tag_t do
    if k + 1 < host[h].outstanding then
      host[h].op[k] := host[h].op[k + 1];
    end;
  end;
  host[h].outstanding := host[h].outstanding - 1;
  undefine host[h].op[host[h].outstanding];
  host[h].beat := 0;

  alias p: part[h] do
    for e: entry_t do
      if e + 1 < p.count then
        p.rob[e] := p.rob[e + 1];
      end;
    end;
    p.count := p.count - 1;
    clear_rob_entry(p.rob[p.count]);
    p.released := 0;
    for e: entry_t do
      if p.rob[e].busy then
        p.rob[e].tag := p.rob[e].tag - 1;
      end;
    end;
    if p.skid_valid then
      p.skid_tag := p.skid_tag - 1;
    end;
    for i: hdr_t do
      if p.hdr[i].busy then
        p.hdr[i].entry := p.hdr[i].entry - 1;
      end;
    end;
    for c: channel_t do
      for k := 0 to CPL_QUEUE_DEPTH - 1 do
        if k < p.lane[c].queued then
          p.lane[c].queue[k].entry := p.lane[c].queue[k].entry - 1;
          p.lane[c].queue[k].tag := p.lane[c].queue[k].tag - 1;
        end;
      end;
    end;
  end;

  for c: channel_t do
    for k := 0 to CH_REQ_CREDITS - 1 do
      if k < chan[c].linked & chan[c].link[k].host = h then
        chan[c].link[k].entry := chan[c].link[k].entry - 1;
        chan[c].link[k].tag := chan[c].link[k].tag - 1;
      end;
    end;
    for k := 0 to PARTNER_JOBS - 1 do
      if k < chan[c].jobbed & chan[c].jobs[k].host = h then
        chan[c].jobs[k].entry := chan[c].jobs[k].entry - 1;
        chan[c].jobs[k].tag := chan[c].jobs[k].tag - 1;
      end;
    end;
    for k := 0 to CH_CPL_CREDITS - 1 do
      if k < chan[c].cpl_count & chan[c].cpl[k].host = h then
        chan[c].cpl[k].entry := chan[c].cpl[k].entry - 1;
        chan[c].cpl[k].tag := chan[c].cpl[k].tag - 1;
      end;
    end;
  end;
end;

startstate "core reset released"
begin
  for h: host_t do
    init_host(h);
  end;
  for c: channel_t do
    init_channel(c);
  end;
  if FAULTS then
    faults_left := 1;
  else
    faults_left := 0;
  end;
  resets_left := RESETS;
  passed := 0;
end;

-- host sends a request
ruleset h: host_t; op: op_t; c: channel_t do
  rule "host request"
    !part[h].fatal & !part[h].skid_valid & host[h].outstanding < TAGS & routed(h, c)
  ==>
  begin
    host[h].op[host[h].outstanding] := op;
    part[h].skid_valid := true;
    part[h].skid_tag := host[h].outstanding;
    part[h].skid_op := op;
    part[h].skid_addr := c;
    host[h].outstanding := host[h].outstanding + 1;
  end;
endruleset;

-- accept: reorder entry, header entry and lane credit all free
ruleset h: host_t; fault: boolean do
  rule "accept"
    !part[h].fatal
    & part[h].skid_valid
    & part[h].count < ROB_ENTRIES
    & part[h].lane[part[h].skid_addr].credit > 0
    & exists i: hdr_t do !part[h].hdr[i].busy end
    & (!fault | faults_left > 0)
  ==>
  var
    e: entry_t;
    i: hdr_t;
    c: channel_t;
  begin
    alias p: part[h] do
      e := p.count;
      assert !p.rob[e].busy & entry_refs(h, e) = 0 "reorder entry allocated twice";
      p.rob[e].busy := true;
      p.rob[e].tag := p.skid_tag;
      p.rob[e].op := p.skid_op;
      p.rob[e].addr := p.skid_addr;
      p.rob[e].sent := false;
      p.rob[e].executed := false;
      p.count := p.count + 1;
      c := p.skid_addr;

      if fault then
        -- translation fault: complete at once, nothing reaches a channel
        faults_left := 0;
        p.rob[e].status := ACCESS_ERROR;
        p.rob[e].written := 1;
      else
        p.rob[e].status := OK;
        p.rob[e].written := 0;
        i := 0;
        while p.hdr[i].busy do
          i := i + 1;
        end;
        assert hdr_refs(h, i) = 0 "header entry allocated twice";
        p.hdr[i].busy := true;
        p.hdr[i].entry := e;
        p.lane[c].list[p.lane[c].listed] := i;
        p.lane[c].listed := p.lane[c].listed + 1;
        p.lane[c].credit := p.lane[c].credit - 1;
      end;

      p.skid_valid := false;
      undefine p.skid_tag;
      undefine p.skid_op;
      undefine p.skid_addr;
    end;
  end;
endruleset;

-- lane stage: read the header at the head of the lane list
ruleset h: host_t; c: channel_t; outcome: check_t do
  rule "header read"
    !part[h].fatal
    & part[h].lane[c].listed > 0
    & !part[h].lane[c].staged
    & (outcome = CLEAN | faults_left > 0)
  ==>
  var
    i: hdr_t;
    e: entry_t;
  begin
    alias l: part[h].lane[c] do
      i := l.list[0];
      for k := 0 to LANE_HDR_CREDITS - 1 do
        if k + 1 < l.listed then
          l.list[k] := l.list[k + 1];
        end;
      end;
      l.listed := l.listed - 1;
      undefine l.list[l.listed];
      e := part[h].hdr[i].entry;

      if outcome = CLEAN then
        l.staged := true;
        l.stage := i;
        if MUTATION = 3 then
          part[h].hdr[i].busy := false;
        end;
      elsif outcome = PAYLOAD_ERROR then
        -- payload parity: complete through the trusted reorder index
        faults_left := 0;
        part[h].rob[e].status := PARITY_ERROR;
        part[h].rob[e].written := 1;
        part[h].hdr[i].busy := false;
        undefine part[h].hdr[i].entry;
        l.credit := l.credit + 1;
      else
        -- control parity: the partition stops until core reset
        faults_left := 0;
        part[h].fatal := true;
      end;
    end;
  end;
endruleset;

-- arbiter: lock the winner until its beats fit, or grant it
ruleset c: channel_t do
  rule "arbitrate"
    exists h: host_t do candidate(h, c) end
    & (fits(winner(c), c) | !chan[c].held)
  ==>
  var
    w: host_t;
    i: hdr_t;
    e: entry_t;
  begin
    w := winner(c);
    assert pending(w, c) "held winner no longer pending";

    if !fits(w, c) then
      -- a host held inside its own turn keeps its grant count
      chan[c].held := true;
      if w != chan[c].pointer | chan[c].run >= weight(w) then
        chan[c].pointer := w;
        chan[c].run := 0;
      end;
    else
      chan[c].held := false;
      if w = chan[c].pointer & chan[c].run < weight(w) then
        chan[c].run := chan[c].run + 1;
      else
        chan[c].pointer := w;
        chan[c].run := 1;
      end;

      -- bounded wait, watched on the write lane of host 0 on channel 0
      if c = 0 then
        if w = 0 then
          passed := 0;
        elsif pending(0, 0) & staged_op(0, 0) = WRITE then
          assert passed < wait_bound(0) "write lane passed over beyond its bound";
          passed := passed + 1;
        end;
      end;

      alias l: part[w].lane[c] do
        i := l.stage;
        e := part[w].hdr[i].entry;
        chan[c].credits := chan[c].credits - beats(part[w].rob[e].op);
        chan[c].link[chan[c].linked].host := w;
        chan[c].link[chan[c].linked].entry := e;
        chan[c].link[chan[c].linked].op := part[w].rob[e].op;
        chan[c].link[chan[c].linked].tag := part[w].rob[e].tag;
        chan[c].linked := chan[c].linked + 1;
        part[w].rob[e].sent := true;
        if MUTATION != 3 then
          part[w].hdr[i].busy := false;
        end;
        undefine part[w].hdr[i].entry;
        l.staged := false;
        undefine l.stage;
        l.credit := l.credit + 1;
      end;
    end;
  end;
endruleset;

-- memory partner takes the oldest packet and returns its credits
ruleset c: channel_t do
  rule "partner takes request"
    chan[c].linked > 0 & chan[c].jobbed < PARTNER_JOBS
  ==>
  var
    pk: packet_t;
  begin
    pk := chan[c].link[0];
    for k := 0 to CH_REQ_CREDITS - 1 do
      if k + 1 < chan[c].linked then
        chan[c].link[k] := chan[c].link[k + 1];
      end;
    end;
    chan[c].linked := chan[c].linked - 1;
    undefine chan[c].link[chan[c].linked];
    chan[c].credits := chan[c].credits + beats(pk.op);

    alias p: part[pk.host] do
      assert p.rob[pk.entry].busy & p.rob[pk.entry].tag = pk.tag "request for a released entry";
      for o: entry_t do
        if p.rob[o].busy & o < pk.entry & p.rob[o].addr = c
          & p.rob[o].status = OK & !p.rob[o].executed then
          error "same-host same-address requests executed out of order";
        end;
      end;
      p.rob[pk.entry].executed := true;
    end;

    chan[c].jobs[chan[c].jobbed].host := pk.host;
    chan[c].jobs[chan[c].jobbed].entry := pk.entry;
    chan[c].jobs[chan[c].jobbed].op := pk.op;
    chan[c].jobs[chan[c].jobbed].tag := pk.tag;
    chan[c].jobs[chan[c].jobbed].beat := 0;
    chan[c].jobbed := chan[c].jobbed + 1;
  end;
endruleset;

-- memory partner sends the next beat of any job
ruleset c: channel_t; j: 0..PARTNER_JOBS-1 do
  rule "partner completion beat"
    j < chan[c].jobbed & chan[c].partner_credits > 0
  ==>
  var
    last: boolean;
  begin
    alias jb: chan[c].jobs[j] do
      last := jb.op = WRITE | jb.beat = READ_BEATS - 1;
      chan[c].cpl[chan[c].cpl_count].host := jb.host;
      chan[c].cpl[chan[c].cpl_count].entry := jb.entry;
      chan[c].cpl[chan[c].cpl_count].beat := jb.beat;
      chan[c].cpl[chan[c].cpl_count].last := last;
      chan[c].cpl[chan[c].cpl_count].tag := jb.tag;
      chan[c].cpl_count := chan[c].cpl_count + 1;
      chan[c].partner_credits := chan[c].partner_credits - 1;
      if !last then
        jb.beat := jb.beat + 1;
      end;
    end;
    if last then
      for k := 0 to PARTNER_JOBS - 1 do
        if k >= j & k + 1 < chan[c].jobbed then
          chan[c].jobs[k] := chan[c].jobs[k + 1];
        end;
      end;
      chan[c].jobbed := chan[c].jobbed - 1;
      undefine chan[c].jobs[chan[c].jobbed];
    end;
  end;
endruleset;

-- top: head of the channel completion queue to its partition lane, with
-- that lane's credit
ruleset c: channel_t do
  rule "broadcast"
    chan[c].cpl_count > 0 & chan[c].lane_credit[chan[c].cpl[0].host] > 0
  ==>
  var
    b: cpl_t;
  begin
    b := chan[c].cpl[0];
    for k := 0 to CH_CPL_CREDITS - 1 do
      if k + 1 < chan[c].cpl_count then
        chan[c].cpl[k] := chan[c].cpl[k + 1];
      end;
    end;
    chan[c].cpl_count := chan[c].cpl_count - 1;
    undefine chan[c].cpl[chan[c].cpl_count];
    chan[c].partner_credits := chan[c].partner_credits + 1;
    chan[c].lane_credit[b.host] := chan[c].lane_credit[b.host] - 1;

    alias l: part[b.host].lane[c] do
      assert l.queued < CPL_QUEUE_DEPTH "lane completion queue overflow";
      l.queue[l.queued] := b;
      l.queued := l.queued + 1;
    end;
  end;
endruleset;

-- partition: beat leaves the lane queue into the reorder buffer, or is
-- dropped while fatal, and its credit goes back to the top
ruleset h: host_t; c: channel_t do
  rule "lane completion"
    part[h].lane[c].queued > 0 & !(part[h].fatal & MUTATION = 4)
  ==>
  var
    b: cpl_t;
  begin
    alias l: part[h].lane[c] do
      b := l.queue[0];
      for k := 0 to CPL_QUEUE_DEPTH - 1 do
        if k + 1 < l.queued then
          l.queue[k] := l.queue[k + 1];
        end;
      end;
      l.queued := l.queued - 1;
      undefine l.queue[l.queued];
    end;

    chan[c].lane_credit[h] := chan[c].lane_credit[h] + 1;

    if !part[h].fatal then
      alias r: part[h].rob[b.entry] do
        assert r.busy "completion for a free reorder entry";
        assert r.tag = b.tag "completion for another request";
        assert r.sent & r.executed & r.addr = c "completion for a request not sent";
        assert r.status = OK "completion for a request completed with an error";
        assert b.beat = r.written "completion beat out of order";
        assert b.last = (b.beat = cpl_beats(r.op, OK) - 1) "completion last flag wrong";
        r.written := r.written + 1;
      end;
    end;
  end;
endruleset;

-- partition releases the next beat of the reorder head to its host
ruleset h: host_t; e: entry_t do
  rule "release"
    !part[h].fatal
    & e < part[h].count
    & ((e = 0 & part[h].rob[0].written > part[h].released)
       | (MUTATION = 2 & e > 0 & part[h].rob[0].written <= part[h].released
          & part[h].rob[e].written > 0))
  ==>
  var
    n: 1..READ_BEATS;
    last: boolean;
  begin
    alias p: part[h] do
      n := cpl_beats(p.rob[e].op, p.rob[e].status);
      last := p.released = n - 1;

      assert p.rob[e].tag = 0 "completion out of request order";
      assert p.released = host[h].beat "completion beat out of order at the host";
      assert last = (host[h].beat = cpl_beats(host[h].op[0], p.rob[e].status) - 1)
        "host completion length wrong";

      if last then
        retire(h);
      else
        host[h].beat := host[h].beat + 1;
        p.released := p.released + 1;
      end;
    end;
  end;
endruleset;

-- core reset: hosts, partitions, top and memory partners abandon all traffic
rule "core reset"
  resets_left > 0
==>
begin
  for h: host_t do
    init_host(h);
  end;
  for c: channel_t do
    if MUTATION = 5 then
      -- partner keeps its completions across the reset
      chan[c].pointer := 0;
      chan[c].run := 0;
      chan[c].held := false;
      for h: host_t do
        chan[c].lane_credit[h] := CPL_QUEUE_DEPTH;
      end;
      chan[c].credits := CH_REQ_CREDITS;
      undefine chan[c].link;
      chan[c].linked := 0;
    else
      init_channel(c);
    end;
  end;
  resets_left := resets_left - 1;
  passed := 0;
end;

invariant "lane header credits"
  forall h: host_t do
    part[h].fatal | forall c: channel_t do
      part[h].lane[c].credit + part[h].lane[c].listed
        + (part[h].lane[c].staged ? 1 : 0) = LANE_HDR_CREDITS
    end
  end;

invariant "channel request credits"
  forall c: channel_t do
    chan[c].credits + link_beats(c) = CH_REQ_CREDITS
  end;

invariant "channel completion credits"
  forall c: channel_t do
    chan[c].partner_credits + chan[c].cpl_count = CH_CPL_CREDITS
  end;

invariant "lane completion credits"
  forall c: channel_t do
    forall h: host_t do
      chan[c].lane_credit[h] + part[h].lane[c].queued = CPL_QUEUE_DEPTH
    end
  end;
