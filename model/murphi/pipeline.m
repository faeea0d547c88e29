-- root stage, level 5 and next-hop read of one subtree, cycle by cycle

const
  W: 2;
  NEXTHOP_QUEUE: 3;
  COMMIT_HOLD: 32;

  -- levels 2 to 4 are pure delay for everything modelled here, so they are cut to one stage
  -- and the hold is shortened by the cycles left out, which keeps every distance from the
  -- root write
  LEFT_OUT_CYCLES: 14;
  HOLD: COMMIT_HOLD - LEFT_OUT_CYCLES;

  -- planted protocol bugs, selected by the run script
  PLANTED: 0;
  MERGE_INTO_RETIRING: 1;
  SCRUB_CANCEL_MISSES_P2: 2;
  COMMIT_BEFORE_NEXTHOP_WRITE: 3;
  HOLD_TOO_SHORT: 4;
  ROOT_SCRUB_CANCEL_MISSES_R2: 5;
  FENCE_SET_WINS_OVER_COMMIT: 6;
  FENCE_READ_MISSES_COMMIT: 7;

  -- a hold of 14 cycles in the full pipeline
  SHORT_HOLD: 0;

type
  version_t: 0..3;
  array_t: 0..1;
  credit_t: 0..W;
  entry_index_t: 0..W-1;
  hold_t: 0..HOLD;

  -- host beat offered in a cycle
  host_op_t: enum { HOST_NONE, HOST_FREE_NODE, HOST_LIVE_NODE, HOST_NEXTHOP, HOST_COMMIT };

  node_word_t: record
    version: version_t;
    content: boolean;
  end;

  root_word_t: record
    child_array: array_t;
    version: version_t;
  end;

  entry_t: record
    valid: boolean;
    address: array_t;
    data: node_word_t;
  end;

  -- a pipeline slot: a lookup, or a bubble when valid is clear
  slot_t: record
    valid: boolean;
    child_array: array_t;
    version: version_t;
    content: boolean;
    active: boolean;
    single: boolean;
    double: boolean;
    cancel: boolean;
    stale: boolean;
  end;

  root_scrub_t: record
    valid: boolean;
    word: root_word_t;
    stale: boolean;
  end;

  -- write held in a stage register in place of a lookup
  root_slot_write_t: record
    valid: boolean;
    commit: boolean;
    word: root_word_t;
    stale: boolean;
  end;

  -- fence request in F1 or F2, with the version that F1 read
  fence_request_t: record
    valid: boolean;
    version: version_t;
    current: version_t;
  end;

  nexthop_entry_t: record
    tag: version_t;
    content: boolean;
  end;

  nexthop_write_t: record
    valid: boolean;
    index: array_t;
    data: nexthop_entry_t;
  end;

  queue_index_t: 0..NEXTHOP_QUEUE-1;

var
  -- host shadow of what it has sent
  host_root: root_word_t;
  host_node: array [array_t] of node_word_t;
  host_nexthop: array [array_t] of nexthop_entry_t;

  -- walker
  commit_waiting: boolean;
  commit_word: root_word_t;
  hold: hold_t;
  credits: credit_t;
  bus: entry_t;
  credit_return: credit_t;
  nexthop_queue: array [queue_index_t] of nexthop_write_t;

  -- root stage
  i0, r1, r2, r3, r4: slot_t;
  upper_levels: slot_t;
  r1_write: root_slot_write_t;
  root: root_word_t;
  root_scrub: root_scrub_t;
  fence: boolean;
  fence_version: version_t;
  fence_reason: boolean;
  f1, f2: fence_request_t;

  -- level 5
  p0, p1, p2, p3, p4: slot_t;
  p1_write: entry_t;
  window: array [entry_index_t] of entry_t;
  scrub: entry_t;
  bank: array [array_t] of node_word_t;

  -- result bus and next-hop stage
  rb, n1: slot_t;
  n1_write: nexthop_write_t;
  nexthop: array [array_t] of nexthop_entry_t;

procedure clear_fence_request(var r: fence_request_t);
begin
  undefine r;
  r.valid := false;
end;

function next_version(v: version_t): version_t;
begin
  return (v + 1) % 4;
end;

function earlier(v: version_t): version_t;
begin
  return (v + 3) % 4;
end;

function hold_cycles(): hold_t;
begin
  if PLANTED = HOLD_TOO_SHORT then
    return SHORT_HOLD;
  end;
  return HOLD;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure rotate_slot(var s: slot_t);
begin
  if s.valid & !isundefined(s.version) then
    s.version := earlier(s.version);
  end;
end;

procedure rotate_entry(var e: entry_t);
begin
  if e.valid then
    e.data.version := earlier(e.data.version);
  end;
end;

-- every version is kept relative to the host's current version, which is always 0, so that
-- states differing only by a rotation of the versions mod 4 are stored once
procedure rotate_versions();
begin
  host_root.version := earlier(host_root.version);
  for a: array_t do
    host_node[a].version := earlier(host_node[a].version);
    host_nexthop[a].tag := earlier(host_nexthop[a].tag);
    bank[a].version := earlier(bank[a].version);
    nexthop[a].tag := earlier(nexthop[a].tag);
  end;
  if !isundefined(commit_word.version) then
    commit_word.version := earlier(commit_word.version);
  end;
  rotate_entry(bus);
  for i: queue_index_t do
    if nexthop_queue[i].valid then
      nexthop_queue[i].data.tag := earlier(nexthop_queue[i].data.tag);
    end;
  end;
  rotate_slot(i0); rotate_slot(r1); rotate_slot(r2); rotate_slot(r3); rotate_slot(r4);
  rotate_slot(upper_levels);
  rotate_slot(p0); rotate_slot(p1); rotate_slot(p2); rotate_slot(p3); rotate_slot(p4);
  rotate_slot(rb); rotate_slot(n1);
  if r1_write.valid then r1_write.word.version := earlier(r1_write.word.version); end;
  root.version := earlier(root.version);
  if root_scrub.valid then root_scrub.word.version := earlier(root_scrub.word.version); end;
  fence_version := earlier(fence_version);
  if f1.valid then f1.version := earlier(f1.version); end;
  if f2.valid then
    f2.version := earlier(f2.version);
    f2.current := earlier(f2.current);
  end;
  rotate_entry(p1_write);
  for i: entry_index_t do
    rotate_entry(window[i]);
  end;
  rotate_entry(scrub);
  if n1_write.valid then n1_write.data.tag := earlier(n1_write.data.tag); end;
end;

function window_occupancy(): credit_t;
var n: credit_t;
begin
  n := 0;
  for i: entry_index_t do
    if window[i].valid then n := n + 1; end;
  end;
  return n;
end;

function in_window(a: array_t): boolean;
begin
  return exists i: entry_index_t do window[i].valid & window[i].address = a end;
end;

function node_write_pending(a: array_t): boolean;
begin
  return (bus.valid & bus.address = a) | in_window(a) | (p1_write.valid & p1_write.address = a);
end;

function nexthop_write_pending(a: array_t): boolean;
begin
  return (exists i: queue_index_t do nexthop_queue[i].valid & nexthop_queue[i].index = a end)
       | (n1_write.valid & n1_write.index = a);
end;

function old_lookup_in_flight(): boolean;
begin
  return (r2.valid & r2.version != fence_version) | (r3.valid & r3.version != fence_version)
       | (r4.valid & r4.version != fence_version)
       | (upper_levels.valid & upper_levels.version != fence_version)
       | (p0.valid & p0.version != fence_version) | (p1.valid & p1.version != fence_version)
       | (p2.valid & p2.version != fence_version) | (p3.valid & p3.version != fence_version)
       | (p4.valid & p4.version != fence_version) | (rb.valid & rb.version != fence_version)
       | (n1.valid & n1.version != fence_version)
       | (f1.valid & f1.version != fence_version) | (f2.valid & f2.version != fence_version);
end;

function write_waiting(): boolean;
begin
  return commit_waiting | root_scrub.valid | bus.valid | window_occupancy() > 0 | scrub.valid
       | nexthop_queue[0].valid;
end;

-- at most one bubble in any eight consecutive cycles
function bubble_allowed(): boolean;
begin
  return i0.valid & r1.valid & r2.valid & r3.valid & r4.valid & upper_levels.valid & p0.valid;
end;

function host_accepts(op: host_op_t): boolean;
var free: array_t;
begin
  free := 1 - host_root.child_array;
  if op = HOST_NONE then
    return true;
  end;
  if commit_waiting | hold > 0 then
    return false;
  end;
  switch op
    case HOST_FREE_NODE:
      return credits > 0 & host_node[free].version != next_version(host_root.version);
    case HOST_LIVE_NODE:
      return credits > 0;
    -- further writes of the same entry only in the planted run
    case HOST_NEXTHOP:
      return !nexthop_queue[NEXTHOP_QUEUE - 1].valid
           & (host_nexthop[free].tag != next_version(host_root.version)
              | PLANTED = COMMIT_BEFORE_NEXTHOP_WRITE);
    case HOST_COMMIT:
      return host_node[free].version = next_version(host_root.version)
           & host_nexthop[free].tag = next_version(host_root.version);
  end;
  return false;
end;

startstate
begin
  root.child_array := 0;
  root.version := 0;
  host_root := root;
  bank[0].version := 0;
  bank[0].content := false;
  bank[1].version := 3;
  bank[1].content := false;
  host_node := bank;
  nexthop[0].tag := 0;
  nexthop[0].content := false;
  nexthop[1].tag := 3;
  nexthop[1].content := false;
  host_nexthop := nexthop;

  commit_waiting := false;
  undefine commit_word;
  hold := 0;
  credits := W;
  clear_entry(bus);
  credit_return := 0;
  for i: queue_index_t do
    undefine nexthop_queue[i];
    nexthop_queue[i].valid := false;
  end;

  clear_slot(i0); clear_slot(r1); clear_slot(r2); clear_slot(r3); clear_slot(r4);
  clear_slot(upper_levels); clear_slot(p0); clear_slot(p1); clear_slot(p2); clear_slot(p3); clear_slot(p4);
  clear_slot(rb); clear_slot(n1);
  undefine r1_write;
  r1_write.valid := false;
  undefine root_scrub;
  root_scrub.valid := false;
  fence := false;
  fence_version := 0;
  fence_reason := false;
  clear_fence_request(f1);
  clear_fence_request(f2);

  clear_entry(p1_write);
  for i: entry_index_t do
    clear_entry(window[i]);
  end;
  clear_entry(scrub);
  undefine n1_write;
  n1_write.valid := false;
end;

procedure clear_root_scrub(var e: root_scrub_t);
begin
  undefine e;
  e.valid := false;
end;

-- fields kept after the level
procedure result_slot(var s: slot_t; from: slot_t);
begin
  clear_slot(s);
  if from.valid then
    s.valid := true;
    s.child_array := from.child_array;
    s.version := from.version;
  end;
end;

-- one flipped bit at a time: a new error is read only when no other is in flight
function error_in_flight(): boolean;
begin
  return (r2.valid & r2.single) | (r3.valid & r3.single)
       | (p2.valid & p2.active & (p2.single | p2.double))
       | (p3.valid & p3.active & (p3.single | p3.double))
       | (p4.valid & p4.double) | root_scrub.valid | scrub.valid;
end;

-- other_bank: the lookup about to read at level 5 reads another bank, or its walk ended above
-- (fenced, child-valid clear or an uncorrectable word), so the bank slot is free
ruleset op: host_op_t; root_single: boolean; node_error: 0..2; other_bank: boolean do
  rule "clock"
    host_accepts(op)
    & (other_bank -> p0.valid)

    -- the run with several next-hop writes reads no errors, or it does not end in five minutes
    & (PLANTED = COMMIT_BEFORE_NEXTHOP_WRITE -> !root_single & node_error = 0 & op != HOST_LIVE_NODE)
    & (root_single -> r1.valid & !error_in_flight())
    & (node_error != 0 -> p1.valid & p1.active & !root_single & !error_in_flight())
  ==>
  var
    version_now: version_t;
    commit_now: boolean;
    commit_ready: boolean;
    next_i0, next_r2, next_r3, next_r4: slot_t;
    next_p1, next_p2, next_p3, next_p4: slot_t;
    next_r1_write: root_slot_write_t;
    next_p1_write: entry_t;
    next_n1_write: nexthop_write_t;
    next_root_scrub: root_scrub_t;
    next_f1, next_f2: fence_request_t;
    fence_match: boolean;
    next_scrub: entry_t;
    next_bus: entry_t;
    next_hold: hold_t;
    returned: credit_t;
    spent: credit_t;
    merged: boolean;
    placed: boolean;
    slot_free: boolean;
    rotate: boolean;
    free: array_t;
  begin
    version_now := fence_version;
    commit_now := r1_write.valid & r1_write.commit;
    returned := 0;
    spent := 0;
    rotate := false;

    -- next-hop read or write at the end of N1
    if n1.valid then
      if n1.version != fence_version then
        if nexthop[n1.child_array].tag != n1.version then
          error "next-hop entry freed by a commit is overwritten before an older lookup reads it";
        end;
      elsif nexthop[n1.child_array] != host_nexthop[n1.child_array] then
        error "lookup after a commit reads a next-hop entry that is not yet written";
      end;
    end;
    if n1_write.valid then
      nexthop[n1_write.index] := n1_write.data;
    end;

    -- fence table: the request from P4 is registered in F1 and F2. F1 reads the version with
    -- this cycle's commit applied, and a commit in the F2 cycle replaces it, so the commit wins
    clear_fence_request(next_f1);
    if p4.valid & p4.double then
      next_f1.valid := true;
      next_f1.version := p4.version;
    end;

    clear_fence_request(next_f2);
    if f1.valid then
      next_f2.valid := true;
      next_f2.version := f1.version;
      if commit_now & PLANTED != FENCE_READ_MISSES_COMMIT then
        next_f2.current := r1_write.word.version;
      else
        next_f2.current := version_now;
      end;
    end;

    fence_match := false;
    if f2.valid then
      if commit_now & PLANTED != FENCE_SET_WINS_OVER_COMMIT then
        fence_match := f2.version = r1_write.word.version;
      else
        fence_match := f2.version = f2.current;
      end;
    end;

    if commit_now then
      if r1_write.word.version != fence_version then
        fence_reason := false;
      end;
      fence_version := r1_write.word.version;
      fence := false;
    end;
    if fence_match then
      fence := true;
    end;

    -- root decode at R3
    next_root_scrub := root_scrub;
    clear_slot(next_r4);
    if r3.valid then
      if r3.single & !r3.cancel & !root_scrub.valid & !r1_write.valid then
        next_root_scrub.valid := true;
        next_root_scrub.word.child_array := r3.child_array;
        next_root_scrub.word.version := r3.version;
        next_root_scrub.stale := r3.stale | r1_write.valid;
      end;
      next_r4.valid := true;
      next_r4.child_array := r3.child_array;
      next_r4.version := r3.version;
    end;

    -- root read or write at the end of R1
    next_r3 := r2;
    clear_slot(next_r2);
    if r1_write.valid then
      if !r1_write.commit & r1_write.stale then
        error "root scrub from before a commit lands after it";
      end;
      root := r1_write.word;

      -- a root write cancels the scrub of every lookup that read the old word
      if next_r3.valid then
        next_r3.stale := true;
        if PLANTED != ROOT_SCRUB_CANCEL_MISSES_R2 then next_r3.cancel := true; end;
      end;
      if root_scrub.valid then
        next_root_scrub.stale := true;
        clear_root_scrub(next_root_scrub);
      end;
    elsif r1.valid then
      next_r2.valid := true;
      next_r2.child_array := root.child_array;
      next_r2.version := root.version;
      next_r2.single := root_single;
      next_r2.cancel := false;
      next_r2.stale := false;
    end;

    -- R1 slot for the next cycle: a bubble carries the commit first, else the root scrub
    commit_ready := commit_waiting & !r1_write.valid & credits = W & credit_return = 0
                    & ((!nexthop_queue[0].valid & !n1_write.valid) | PLANTED = COMMIT_BEFORE_NEXTHOP_WRITE);
    undefine next_r1_write;
    next_r1_write.valid := false;
    if !i0.valid then
      if commit_ready then
        next_r1_write.valid := true;
        next_r1_write.commit := true;
        next_r1_write.word := commit_word;
      elsif root_scrub.valid & next_root_scrub.valid then
        next_r1_write.valid := true;
        next_r1_write.commit := false;
        next_r1_write.word := next_root_scrub.word;
        next_r1_write.stale := next_root_scrub.stale;
        clear_root_scrub(next_root_scrub);
      end;
    end;

    -- level 5 read or write at the end of P1
    next_scrub := scrub;
    clear_slot(next_p2);
    next_p3 := p2;
    if p1_write.valid then
      bank[p1_write.address] := p1_write.data;

      -- a bank write cancels the scrub of every lookup that read the old word
      if next_p3.valid & next_p3.active & next_p3.child_array = p1_write.address
         & PLANTED != SCRUB_CANCEL_MISSES_P2 then
        next_p3.cancel := true;
      end;
      if scrub.valid & scrub.address = p1_write.address then
        clear_entry(next_scrub);
      end;
    end;
    if p1.valid then
      next_p2.valid := true;
      next_p2.child_array := p1.child_array;
      next_p2.version := p1.version;
      next_p2.active := p1.active;
      if p1.active then
        if p1_write.valid then
          error "bank read and write in one cycle";
        end;
        if node_error != 2 & bank[p1.child_array].version != p1.version then
          error "lookup reads a node of another version";
        end;
        next_p2.content := bank[p1.child_array].content;
        next_p2.single := node_error = 1;
        next_p2.double := node_error = 2;
        next_p2.cancel := false;
      end;
    end;

    -- level 5 decode at P3
    clear_slot(next_p4);
    if p3.valid then
      next_p4.valid := true;
      next_p4.child_array := p3.child_array;
      next_p4.version := p3.version;
      next_p4.double := p3.active & p3.double;
      if p3.active & p3.double & p3.version = fence_version then
        fence_reason := true;
      end;
      if p3.active & p3.single & !p3.cancel & !scrub.valid
         & !(p1_write.valid & p1_write.address = p3.child_array)
         & !in_window(p3.child_array)
         & !(bus.valid & bus.address = p3.child_array) then
        next_scrub.valid := true;
        next_scrub.address := p3.child_array;
        next_scrub.data.version := p3.version;
        next_scrub.data.content := p3.content;
      end;
    end;

    -- bank slot for the next cycle: taken when the lookup about to read reads nothing
    next_p1 := p0;
    if p0.valid then
      next_p1.active := !other_bank;
    end;
    clear_entry(next_p1_write);
    slot_free := !next_p1.valid | !next_p1.active;
    -- fixed priority: two entries to one address never wait together, so the order is free
    if slot_free then
      for i: entry_index_t do
        if !next_p1_write.valid & window[i].valid then
          next_p1_write := window[i];
          clear_entry(window[i]);
          returned := returned + 1;
        end;
      end;
      if !next_p1_write.valid & scrub.valid & next_scrub.valid then
        next_p1_write := next_scrub;
        clear_entry(next_scrub);
      end;
    end;

    -- window takes the write on the bus
    if bus.valid then
      if scrub.valid & scrub.address = bus.address then
        clear_entry(next_scrub);
      end;
      merged := false;
      for i: entry_index_t do
        if window[i].valid & window[i].address = bus.address then
          window[i].data := bus.data;
          merged := true;
        end;
      end;
      if !merged & PLANTED = MERGE_INTO_RETIRING
         & next_p1_write.valid & next_p1_write.address = bus.address & returned = 1 then
        merged := true;
      end;
      if merged then
        returned := returned + 1;
      else
        placed := false;
        for i: entry_index_t do
          if !placed & !window[i].valid then
            window[i] := bus;
            placed := true;
          end;
        end;
        if !placed then
          error "write arrives at a full window";
        end;
      end;
    end;

    -- walker takes a host beat
    clear_entry(next_bus);
    free := 1 - host_root.child_array;
    switch op
      case HOST_FREE_NODE:
        next_bus.valid := true;
        next_bus.address := free;
        next_bus.data.version := next_version(host_root.version);
        next_bus.data.content := false;
        host_node[free] := next_bus.data;
        spent := 1;
      case HOST_LIVE_NODE:
        next_bus.valid := true;
        next_bus.address := host_root.child_array;
        next_bus.data.version := host_root.version;
        next_bus.data.content := !host_node[host_root.child_array].content;
        host_node[host_root.child_array] := next_bus.data;
        spent := 1;
      case HOST_NEXTHOP:
        if host_nexthop[free].tag = next_version(host_root.version) then
          host_nexthop[free].content := !host_nexthop[free].content;
        else
          host_nexthop[free].content := false;
        end;
        host_nexthop[free].tag := next_version(host_root.version);
      case HOST_COMMIT:
        host_root.child_array := free;
        host_root.version := next_version(host_root.version);
        commit_word := host_root;
        commit_waiting := true;
        rotate := true;
    end;

    -- next-hop queue takes a bubble at N1
    undefine next_n1_write;
    next_n1_write.valid := false;
    if !rb.valid & nexthop_queue[0].valid then
      next_n1_write := nexthop_queue[0];
      for i: queue_index_t do
        if i + 1 < NEXTHOP_QUEUE then
          nexthop_queue[i] := nexthop_queue[i + 1];
        end;
      end;
      undefine nexthop_queue[NEXTHOP_QUEUE - 1];
      nexthop_queue[NEXTHOP_QUEUE - 1].valid := false;
    end;
    if op = HOST_NEXTHOP then
      placed := false;
      for i: queue_index_t do
        if !placed & !nexthop_queue[i].valid then
          nexthop_queue[i].valid := true;
          nexthop_queue[i].index := free;
          nexthop_queue[i].data := host_nexthop[free];
          placed := true;
        end;
      end;
    end;

    -- credits
    if credits + credit_return > W then
      error "walker holds more than W credits";
    end;
    credits := credits + credit_return - spent;
    credit_return := returned;

    -- hold after the commit's root write
    if commit_now then
      next_hold := hold_cycles();
      commit_waiting := false;
      undefine commit_word;
    elsif hold > 0 then
      next_hold := hold - 1;
    else
      next_hold := 0;
    end;

    -- bubble when a write waits, at most one in eight cycles
    clear_slot(next_i0);
    next_i0.valid := !(write_waiting() & bubble_allowed());

    -- edge
    f2 := next_f2;
    f1 := next_f1;
    result_slot(n1, rb);
    n1_write := next_n1_write;
    result_slot(rb, p4);
    rb.valid := p4.valid;
    p4 := next_p4;
    p3 := next_p3;
    p2 := next_p2;
    p1 := next_p1;
    p1_write := next_p1_write;
    p0 := upper_levels;
    upper_levels := r4;
    scrub := next_scrub;
    r4 := next_r4;
    r3 := next_r3;
    r2 := next_r2;
    clear_slot(r1);
    r1.valid := i0.valid;
    r1_write := next_r1_write;
    root_scrub := next_root_scrub;
    i0 := next_i0;
    bus := next_bus;
    hold := next_hold;

    -- the hold also ends once every lookup that read the old root has left, which only adds
    -- behaviours because the host may stay idle for any number of cycles
    if hold > 0 & !old_lookup_in_flight() then
      hold := 0;
    end;

    if rotate then
      rotate_versions();
    end;
  end;
end;

invariant "credits are conserved"
  credits + credit_return + (bus.valid ? 1 : 0) + window_occupancy() = W;

invariant "no node write is undone"
  forall a: array_t do node_write_pending(a) | bank[a] = host_node[a] end;

invariant "no next-hop write is undone"
  forall a: array_t do nexthop_write_pending(a) | nexthop[a] = host_nexthop[a] end;

invariant "no root write is undone"
  commit_waiting | root = host_root;

invariant "a fence marks a failure of the current version"
  fence -> fence_reason;

liveness "walker returns to idle with every credit home"
  !commit_waiting & credits = W;
