-- Teslin-XBAR transaction model

const
  INITIATORS: 2;
  TARGETS: 2;
  IDS: 2;
  BEATS: 2;
  WRITE_ENTRIES: 4;
  READ_SLOTS: 2;
  WRITE_CREDITS: 2;
  READ_CREDITS: 2;
  WFIFO_DEPTH: 1;
  REPLAY_DEPTH: 1;
  TOKENS: 6;
  WRITES_EACH: 2;
  READS_EACH: 2;
  FAULTS: 1;
  STALLS: true;
  HANGS: true;
  LATE_ACCEPTS: true;

  -- design rules, each set false by one of the negative runs
  BRESP_BUFFERED: true;
  W_OWED_AFTER_AW: true;
  W_TIMER_NEEDS_IDLE_PORT: true;
  REPLAY_DRAIN_FIRST: true;
  ISOLATION_DROPS_ALL: true;

type
  Initiator: scalarset(INITIATORS);
  Target: scalarset(TARGETS);
  Id: scalarset(IDS);
  Token: 0..TOKENS-1;
  BeatCount: 0..BEATS;
  Phase: enum { WAITING, SENT, DONE };
  Resp: enum { OKAY, SLVERR };

  WriteEntry: record
    target: Target;
    id: Id;
    token: Token;
    phase: Phase;
    resp: Resp;
    taken: BeatCount;
    drop: boolean;
  end;

  ReadEntry: record
    target: Target;
    id: Id;
    token: Token;
    phase: Phase;
    resp: Resp;
  end;

  WriteRecord: record
    initiator: Initiator;
    id: Id;
    token: Token;
    accepted: boolean;
    zombie: boolean;
    zero_all: boolean;
    generate: boolean;
    forwarded: BeatCount;
    received: BeatCount;
  end;

  ReadRecord: record
    initiator: Initiator;
    id: Id;
    token: Token;
    accepted: boolean;
    zombie: boolean;
  end;

  WBeat: record
    initiator: Initiator;
    token: Token;
    beat: 0..BEATS-1;
    zero: boolean;
  end;

var
  write_queue: array [Initiator] of array [0..WRITE_ENTRIES-1] of WriteEntry;
  write_count: array [Initiator] of 0..WRITE_ENTRIES;
  read_queue: array [Initiator] of array [0..READ_SLOTS-1] of ReadEntry;
  read_count: array [Initiator] of 0..READ_SLOTS;
  stalled: array [Initiator] of boolean;
  writes_left: array [Initiator] of 0..WRITES_EACH;
  reads_left: array [Initiator] of 0..READS_EACH;
  faults_left: 0..FAULTS;

  write_records: array [Target] of array [0..WRITE_CREDITS-1] of WriteRecord;
  write_record_count: array [Target] of 0..WRITE_CREDITS;
  read_records: array [Target] of array [0..READ_CREDITS-1] of ReadRecord;
  read_record_count: array [Target] of 0..READ_CREDITS;
  wfifo: array [Target] of array [0..WFIFO_DEPTH-1] of WBeat;
  wfifo_count: array [Target] of 0..WFIFO_DEPTH;
  replay: array [Target] of array [0..REPLAY_DEPTH-1] of WBeat;
  replay_count: array [Target] of 0..REPLAY_DEPTH;
  hung: array [Target] of boolean;
  isolated: array [Target] of boolean;

-- token allocation

function write_token_free(i: Initiator; k: Token): boolean;
begin
  for e := 0 to WRITE_ENTRIES-1 do
    if e < write_count[i] then
      if write_queue[i][e].token = k then return false; end;
    end;
  end;
  for t: Target do
    for r := 0 to WRITE_CREDITS-1 do
      if r < write_record_count[t] then
        if write_records[t][r].initiator = i & write_records[t][r].token = k then return false; end;
      end;
    end;
  end;
  return true;
end;

function read_token_free(i: Initiator; k: Token): boolean;
begin
  for e := 0 to READ_SLOTS-1 do
    if e < read_count[i] then
      if read_queue[i][e].token = k then return false; end;
    end;
  end;
  for t: Target do
    for r := 0 to READ_CREDITS-1 do
      if r < read_record_count[t] then
        if read_records[t][r].initiator = i & read_records[t][r].token = k then return false; end;
      end;
    end;
  end;
  return true;
end;

-- queue lookups, returning the size when nothing matches

function first_waiting_write(i: Initiator): 0..WRITE_ENTRIES;
begin
  for e := 0 to WRITE_ENTRIES-1 do
    if e < write_count[i] then
      if write_queue[i][e].phase = WAITING then return e; end;
    end;
  end;
  return WRITE_ENTRIES;
end;

function first_waiting_read(i: Initiator): 0..READ_SLOTS;
begin
  for e := 0 to READ_SLOTS-1 do
    if e < read_count[i] then
      if read_queue[i][e].phase = WAITING then return e; end;
    end;
  end;
  return READ_SLOTS;
end;

function pending_beat_entry(i: Initiator): 0..WRITE_ENTRIES;
begin
  for e := 0 to WRITE_ENTRIES-1 do
    if e < write_count[i] then
      if write_queue[i][e].taken < BEATS then return e; end;
    end;
  end;
  return WRITE_ENTRIES;
end;

function write_entry_of(i: Initiator; k: Token): 0..WRITE_ENTRIES;
begin
  for e := 0 to WRITE_ENTRIES-1 do
    if e < write_count[i] then
      if write_queue[i][e].token = k then return e; end;
    end;
  end;
  return WRITE_ENTRIES;
end;

function read_entry_of(i: Initiator; k: Token): 0..READ_SLOTS;
begin
  for e := 0 to READ_SLOTS-1 do
    if e < read_count[i] then
      if read_queue[i][e].token = k then return e; end;
    end;
  end;
  return READ_SLOTS;
end;

-- target-side lookups

function presented_write(t: Target): 0..WRITE_CREDITS;
begin
  for r := 0 to WRITE_CREDITS-1 do
    if r < write_record_count[t] then
      if !write_records[t][r].accepted then return r; end;
    end;
  end;
  return WRITE_CREDITS;
end;

function presented_read(t: Target): 0..READ_CREDITS;
begin
  for r := 0 to READ_CREDITS-1 do
    if r < read_record_count[t] then
      if !read_records[t][r].accepted then return r; end;
    end;
  end;
  return READ_CREDITS;
end;

function w_order_head(t: Target): 0..WRITE_CREDITS;
begin
  for r := 0 to WRITE_CREDITS-1 do
    if r < write_record_count[t] then
      if write_records[t][r].forwarded < BEATS then return r; end;
    end;
  end;
  return WRITE_CREDITS;
end;

function w_receive_head(t: Target): 0..WRITE_CREDITS;
begin
  for r := 0 to WRITE_CREDITS-1 do
    if r < write_record_count[t] then
      if write_records[t][r].received < BEATS then return r; end;
    end;
  end;
  return WRITE_CREDITS;
end;

function oldest_of_id_write(t: Target; r: 0..WRITE_CREDITS-1): boolean;
begin
  for q := 0 to WRITE_CREDITS-1 do
    if q < r then
      if write_records[t][q].initiator = write_records[t][r].initiator
         & write_records[t][q].id = write_records[t][r].id then
        return false;
      end;
    end;
  end;
  return true;
end;

function oldest_of_id_read(t: Target; r: 0..READ_CREDITS-1): boolean;
begin
  for q := 0 to READ_CREDITS-1 do
    if q < r then
      if read_records[t][q].initiator = read_records[t][r].initiator
         & read_records[t][q].id = read_records[t][r].id then
        return false;
      end;
    end;
  end;
  return true;
end;

-- B acceptance by the block

function b_taken(t: Target; r: 0..WRITE_CREDITS-1): boolean;
var i: Initiator;
begin
  if BRESP_BUFFERED | write_records[t][r].zombie then return true; end;
  i := write_records[t][r].initiator;
  return write_count[i] > 0 & write_queue[i][0].token = write_records[t][r].token;
end;

-- handshakes a target owes and can give

function w_head_accepted(t: Target): boolean;
var r: 0..WRITE_CREDITS;
begin
  r := w_receive_head(t);
  return r < WRITE_CREDITS & write_records[t][r].accepted;
end;

function target_owes(t: Target): boolean;
begin
  if isolated[t] then return false; end;
  for r := 0 to READ_CREDITS-1 do
    if r < read_record_count[t] then
      if read_records[t][r].accepted then return true; end;
    end;
  end;
  for r := 0 to WRITE_CREDITS-1 do
    if r < write_record_count[t] then
      if write_records[t][r].accepted & write_records[t][r].received = BEATS then return true; end;
    end;
  end;
  return wfifo_count[t] > 0 & (!W_OWED_AFTER_AW | w_head_accepted(t));
end;

function target_can_act(t: Target): boolean;
begin
  for r := 0 to READ_CREDITS-1 do
    if r < read_record_count[t] then
      if read_records[t][r].accepted then return true; end;
    end;
  end;
  for r := 0 to WRITE_CREDITS-1 do
    if r < write_record_count[t] then
      if write_records[t][r].accepted & write_records[t][r].received = BEATS
         & oldest_of_id_write(t, r) & b_taken(t, r) then
        return true;
      end;
    end;
  end;
  return wfifo_count[t] > 0 & w_head_accepted(t);
end;

-- W path of a target waiting for an initiator

function port_offers_w(i: Initiator): boolean;
begin
  return !stalled[i] & pending_beat_entry(i) < WRITE_ENTRIES;
end;

function w_waiting(t: Target): boolean;
var h: 0..WRITE_CREDITS;
begin
  h := w_order_head(t);
  return !isolated[t] & wfifo_count[t] = 0 & replay_count[t] = 0
         & h < WRITE_CREDITS & !write_records[t][h].generate;
end;

function w_timer_counts(t: Target): boolean;
begin
  if !w_waiting(t) then return false; end;
  if W_TIMER_NEEDS_IDLE_PORT then
    return !port_offers_w(write_records[t][w_order_head(t)].initiator);
  end;
  return true;
end;

function can_deliver(t: Target): boolean;
var h: 0..WRITE_CREDITS; i: Initiator; e: 0..WRITE_ENTRIES;
begin
  h := w_order_head(t);
  if h = WRITE_CREDITS then return false; end;
  if write_records[t][h].generate then return true; end;
  i := write_records[t][h].initiator;
  e := pending_beat_entry(i);
  return !stalled[i] & e < WRITE_ENTRIES & write_queue[i][e].token = write_records[t][h].token
         & !write_queue[i][e].drop;
end;

function w_timer_fair(t: Target): boolean;
begin
  if !w_timer_counts(t) then return true; end;
  return stalled[write_records[t][w_order_head(t)].initiator] | can_deliver(t);
end;

function w_path_room(t: Target): boolean;
begin
  if wfifo_count[t] < WFIFO_DEPTH then
    return replay_count[t] = 0 | !REPLAY_DRAIN_FIRST;
  end;
  return replay_count[t] < REPLAY_DEPTH;
end;

-- queue and record updates

procedure push_w(t: Target; b: WBeat);
begin
  if wfifo_count[t] < WFIFO_DEPTH & (replay_count[t] = 0 | !REPLAY_DRAIN_FIRST) then
    wfifo[t][wfifo_count[t]] := b;
    wfifo_count[t] := wfifo_count[t] + 1;
  else
    assert replay_count[t] < REPLAY_DEPTH "W beat pushed with no room";
    replay[t][replay_count[t]] := b;
    replay_count[t] := replay_count[t] + 1;
  end;
end;

procedure pop_wfifo(t: Target);
var q: 0..WFIFO_DEPTH;
begin
  q := 0;
  while q + 1 < wfifo_count[t] do
    wfifo[t][q] := wfifo[t][q+1];
    q := q + 1;
  end;
  wfifo_count[t] := wfifo_count[t] - 1;
  undefine wfifo[t][wfifo_count[t]];
end;

procedure pop_replay(t: Target);
var q: 0..REPLAY_DEPTH;
begin
  q := 0;
  while q + 1 < replay_count[t] do
    replay[t][q] := replay[t][q+1];
    q := q + 1;
  end;
  replay_count[t] := replay_count[t] - 1;
  undefine replay[t][replay_count[t]];
end;

procedure remove_write_record(t: Target; r: 0..WRITE_CREDITS-1);
begin
  for q := 0 to WRITE_CREDITS-2 do
    if q >= r & q + 1 < write_record_count[t] then
      write_records[t][q] := write_records[t][q+1];
    end;
  end;
  write_record_count[t] := write_record_count[t] - 1;
  undefine write_records[t][write_record_count[t]];
end;

procedure remove_read_record(t: Target; r: 0..READ_CREDITS-1);
begin
  for q := 0 to READ_CREDITS-2 do
    if q >= r & q + 1 < read_record_count[t] then
      read_records[t][q] := read_records[t][q+1];
    end;
  end;
  read_record_count[t] := read_record_count[t] - 1;
  undefine read_records[t][read_record_count[t]];
end;

procedure fail_write(i: Initiator; k: Token; drop: boolean);
var e: 0..WRITE_ENTRIES;
begin
  e := write_entry_of(i, k);
  if e = WRITE_ENTRIES then error "error response for a write that is not open"; end;
  write_queue[i][e].phase := DONE;
  write_queue[i][e].resp := SLVERR;
  write_queue[i][e].drop := drop;
end;

procedure drop_rest(i: Initiator; k: Token);
var e: 0..WRITE_ENTRIES;
begin
  e := write_entry_of(i, k);
  if e < WRITE_ENTRIES then write_queue[i][e].drop := true; end;
end;

procedure fail_read(i: Initiator; k: Token);
var e: 0..READ_SLOTS;
begin
  e := read_entry_of(i, k);
  if e = READ_SLOTS then error "error response for a read that is not open"; end;
  read_queue[i][e].phase := DONE;
  read_queue[i][e].resp := SLVERR;
end;

-- Isolate the target. The beat on the W output stays presented, and
-- every other stored beat is discarded because no new transfer may start.
procedure isolate(t: Target);
begin
  isolated[t] := true;
  for r := 0 to WRITE_CREDITS-1 do
    if r < write_record_count[t] then
      if !write_records[t][r].zombie then
        fail_write(write_records[t][r].initiator, write_records[t][r].token, true);
        write_records[t][r].zombie := true;
      elsif ISOLATION_DROPS_ALL then
        drop_rest(write_records[t][r].initiator, write_records[t][r].token);
      end;
      write_records[t][r].forwarded := BEATS;
    end;
  end;
  for r := 0 to READ_CREDITS-1 do
    if r < read_record_count[t] then
      if !read_records[t][r].zombie then
        fail_read(read_records[t][r].initiator, read_records[t][r].token);
        read_records[t][r].zombie := true;
      end;
    end;
  end;
  while wfifo_count[t] > 1 do
    wfifo_count[t] := wfifo_count[t] - 1;
    undefine wfifo[t][wfifo_count[t]];
  end;
  undefine replay[t];
  replay_count[t] := 0;
end;

startstate
begin
  undefine write_queue;
  undefine read_queue;
  undefine write_records;
  undefine read_records;
  undefine wfifo;
  undefine replay;
  for i: Initiator do
    write_count[i] := 0;
    read_count[i] := 0;
    stalled[i] := false;
    writes_left[i] := WRITES_EACH;
    reads_left[i] := READS_EACH;
  end;
  faults_left := FAULTS;
  for t: Target do
    write_record_count[t] := 0;
    read_record_count[t] := 0;
    wfifo_count[t] := 0;
    replay_count[t] := 0;
    hung[t] := false;
    isolated[t] := false;
  end;
end;

-- initiators

ruleset i: Initiator; t: Target; id: Id do
  rule "initiator issues a write"
    writes_left[i] > 0 & write_count[i] < WRITE_ENTRIES
    & exists k: Token do write_token_free(i, k) end
  ==>
  var k: Token;
  begin
    writes_left[i] := writes_left[i] - 1;
    k := 0;
    while !write_token_free(i, k) do k := k + 1; end;
    alias w: write_queue[i][write_count[i]] do
      w.target := t;
      w.id := id;
      w.token := k;
      w.phase := WAITING;
      undefine w.resp;
      w.taken := 0;
      w.drop := false;
    end;
    write_count[i] := write_count[i] + 1;
  end;

  rule "initiator issues a read"
    reads_left[i] > 0 & read_count[i] < READ_SLOTS
    & exists k: Token do read_token_free(i, k) end
  ==>
  var k: Token;
  begin
    reads_left[i] := reads_left[i] - 1;
    k := 0;
    while !read_token_free(i, k) do k := k + 1; end;
    alias r: read_queue[i][read_count[i]] do
      r.target := t;
      r.id := id;
      r.token := k;
      r.phase := WAITING;
      undefine r.resp;
    end;
    read_count[i] := read_count[i] + 1;
  end;
end;

ruleset i: Initiator do
  rule "initiator stops sending W beats for good"
    STALLS & !stalled[i] & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    stalled[i] := true;
  end;

  rule "initiator drops a W beat of a failed write"
    !stalled[i] & pending_beat_entry(i) < WRITE_ENTRIES
    & write_queue[i][pending_beat_entry(i)].drop
  ==>
  var e: 0..WRITE_ENTRIES;
  begin
    e := pending_beat_entry(i);
    write_queue[i][e].taken := write_queue[i][e].taken + 1;
  end;

  rule "initiator takes its oldest B"
    write_count[i] > 0 & write_queue[i][0].phase = DONE & write_queue[i][0].taken = BEATS
  ==>
  begin
    for e := 0 to WRITE_ENTRIES-2 do
      if e + 1 < write_count[i] then write_queue[i][e] := write_queue[i][e+1]; end;
    end;
    write_count[i] := write_count[i] - 1;
    undefine write_queue[i][write_count[i]];
  end;

  rule "initiator takes its oldest R"
    read_count[i] > 0 & read_queue[i][0].phase = DONE
  ==>
  begin
    for e := 0 to READ_SLOTS-2 do
      if e + 1 < read_count[i] then read_queue[i][e] := read_queue[i][e+1]; end;
    end;
    read_count[i] := read_count[i] - 1;
    undefine read_queue[i][read_count[i]];
  end;
end;

-- grant, one channel and target at a time, oldest request of an initiator first

ruleset i: Initiator; t: Target do
  rule "arbiter grants a write"
    first_waiting_write(i) < WRITE_ENTRIES
    & write_queue[i][first_waiting_write(i)].target = t
    & !isolated[t] & presented_write(t) = WRITE_CREDITS
    & write_record_count[t] < WRITE_CREDITS
  ==>
  var e: 0..WRITE_ENTRIES;
  begin
    e := first_waiting_write(i);
    alias r: write_records[t][write_record_count[t]] do
      r.initiator := i;
      r.id := write_queue[i][e].id;
      r.token := write_queue[i][e].token;
      r.accepted := false;
      r.zombie := false;
      r.zero_all := false;
      r.generate := false;
      r.forwarded := 0;
      r.received := 0;
    end;
    write_record_count[t] := write_record_count[t] + 1;
    write_queue[i][e].phase := SENT;
  end;

  rule "tracker refuses a write to a blocked target"
    first_waiting_write(i) < WRITE_ENTRIES
    & write_queue[i][first_waiting_write(i)].target = t
    & (isolated[t] | (presented_write(t) < WRITE_CREDITS
                      & write_records[t][presented_write(t)].zombie))
  ==>
  var e: 0..WRITE_ENTRIES;
  begin
    e := first_waiting_write(i);
    write_queue[i][e].phase := DONE;
    write_queue[i][e].resp := SLVERR;
    write_queue[i][e].drop := true;
  end;

  rule "arbiter grants a read"
    first_waiting_read(i) < READ_SLOTS
    & read_queue[i][first_waiting_read(i)].target = t
    & !isolated[t] & presented_read(t) = READ_CREDITS
    & read_record_count[t] < READ_CREDITS
  ==>
  var e: 0..READ_SLOTS;
  begin
    e := first_waiting_read(i);
    alias r: read_records[t][read_record_count[t]] do
      r.initiator := i;
      r.id := read_queue[i][e].id;
      r.token := read_queue[i][e].token;
      r.accepted := false;
      r.zombie := false;
    end;
    read_record_count[t] := read_record_count[t] + 1;
    read_queue[i][e].phase := SENT;
  end;

  rule "tracker refuses a read to a blocked target"
    first_waiting_read(i) < READ_SLOTS
    & read_queue[i][first_waiting_read(i)].target = t
    & (isolated[t] | (presented_read(t) < READ_CREDITS
                      & read_records[t][presented_read(t)].zombie))
  ==>
  var e: 0..READ_SLOTS;
  begin
    e := first_waiting_read(i);
    read_queue[i][e].phase := DONE;
    read_queue[i][e].resp := SLVERR;
  end;
end;

-- W path of each target

ruleset t: Target do
  rule "switch takes a W beat from the initiator"
    !isolated[t] & w_order_head(t) < WRITE_CREDITS & w_path_room(t)
    & !write_records[t][w_order_head(t)].generate
    & can_deliver(t)
  ==>
  var h: 0..WRITE_CREDITS; i: Initiator; e: 0..WRITE_ENTRIES; b: WBeat;
  begin
    h := w_order_head(t);
    i := write_records[t][h].initiator;
    e := pending_beat_entry(i);
    if write_records[t][h].forwarded != write_queue[i][e].taken then
      error "W beat count of the initiator and the W order disagree";
    end;
    b.initiator := i;
    b.token := write_queue[i][e].token;
    b.beat := write_queue[i][e].taken;
    b.zero := false;
    push_w(t, b);
    write_queue[i][e].taken := write_queue[i][e].taken + 1;
    write_records[t][h].forwarded := write_records[t][h].forwarded + 1;
  end;

  rule "switch makes a W beat of strobe zero"
    !isolated[t] & w_order_head(t) < WRITE_CREDITS & w_path_room(t)
    & write_records[t][w_order_head(t)].generate
  ==>
  var h: 0..WRITE_CREDITS; b: WBeat;
  begin
    h := w_order_head(t);
    b.initiator := write_records[t][h].initiator;
    b.token := write_records[t][h].token;
    b.beat := write_records[t][h].forwarded;
    b.zero := true;
    push_w(t, b);
    write_records[t][h].forwarded := write_records[t][h].forwarded + 1;
  end;

  rule "replay buffer drains a beat into the W FIFO"
    replay_count[t] > 0 & wfifo_count[t] < WFIFO_DEPTH
  ==>
  begin
    wfifo[t][wfifo_count[t]] := replay[t][0];
    wfifo_count[t] := wfifo_count[t] + 1;
    pop_replay(t);
  end;
end;

-- targets

ruleset t: Target do
  rule "target accepts AW"
    !hung[t] & presented_write(t) < WRITE_CREDITS
  ==>
  begin
    write_records[t][presented_write(t)].accepted := true;
  end;

  rule "target accepts AR"
    !hung[t] & presented_read(t) < READ_CREDITS
  ==>
  begin
    read_records[t][presented_read(t)].accepted := true;
  end;

  -- A target here takes W only after the address of its burst, which AXI4 allows.
  rule "target accepts a W beat"
    !hung[t] & wfifo_count[t] > 0 & w_head_accepted(t)
  ==>
  var r: 0..WRITE_CREDITS; b: WBeat; zero: boolean;
  begin
    r := w_receive_head(t);
    b := wfifo[t][0];
    alias w: write_records[t][r] do
      if b.initiator != w.initiator | b.token != w.token | b.beat != w.received then
        error "target got a W beat of another burst, out of order or twice";
      end;
      zero := b.zero | w.zero_all;
      if !w.zombie & zero then
        error "a beat of a write that will be answered OKAY reached the target with strobes zero";
      end;
      if w.zero_all & !zero then
        error "a beat of a write already answered SLVERR reached the target with its strobes";
      end;
      w.received := w.received + 1;
    end;
    pop_wfifo(t);
  end;

  rule "target stops responding"
    HANGS & !hung[t] & !isolated[t] & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    hung[t] := true;
  end;

  rule "isolated target recovers and answers late"
    hung[t] & isolated[t]
  ==>
  begin
    hung[t] := false;
  end;
end;

ruleset t: Target; r: 0..WRITE_CREDITS-1 do
  rule "target returns B"
    !hung[t] & r < write_record_count[t]
    & write_records[t][r].accepted & write_records[t][r].received = BEATS
    & oldest_of_id_write(t, r) & b_taken(t, r)
  ==>
  var w: WriteRecord; e: 0..WRITE_ENTRIES;
  begin
    w := write_records[t][r];
    remove_write_record(t, r);
    if !w.zombie then
      -- match by ID as the tracker does, then check the token
      e := WRITE_ENTRIES;
      for q := WRITE_ENTRIES-1 to 0 by -1 do
        if q < write_count[w.initiator] then
          if write_queue[w.initiator][q].phase = SENT & write_queue[w.initiator][q].target = t
             & write_queue[w.initiator][q].id = w.id then
            e := q;
          end;
        end;
      end;
      if e = WRITE_ENTRIES then error "B response that no open write expects"; end;
      if write_queue[w.initiator][e].token != w.token then
        error "B response matched to another write of the initiator";
      end;
      write_queue[w.initiator][e].phase := DONE;
      write_queue[w.initiator][e].resp := OKAY;
    end;
  end;
end;

ruleset t: Target; r: 0..READ_CREDITS-1 do
  rule "target returns R with RLAST"
    !hung[t] & r < read_record_count[t]
    & read_records[t][r].accepted & oldest_of_id_read(t, r)
  ==>
  var d: ReadRecord; e: 0..READ_SLOTS;
  begin
    d := read_records[t][r];
    remove_read_record(t, r);
    if !d.zombie then
      e := READ_SLOTS;
      for q := READ_SLOTS-1 to 0 by -1 do
        if q < read_count[d.initiator] then
          if read_queue[d.initiator][q].phase = SENT & read_queue[d.initiator][q].target = t
             & read_queue[d.initiator][q].id = d.id then
            e := q;
          end;
        end;
      end;
      if e = READ_SLOTS then error "R data that no open read expects"; end;
      if read_queue[d.initiator][e].token != d.token then
        error "R data matched to another read of the initiator";
      end;
      read_queue[d.initiator][e].phase := DONE;
      read_queue[d.initiator][e].resp := OKAY;
    end;
  end;
end;

-- timeouts

ruleset t: Target do
  rule "acceptance timeout on AW"
    (hung[t] | (LATE_ACCEPTS & faults_left > 0))
    & presented_write(t) < WRITE_CREDITS & !write_records[t][presented_write(t)].zombie
  ==>
  var r: 0..WRITE_CREDITS;
  begin
    if !hung[t] then faults_left := faults_left - 1; end;
    r := presented_write(t);
    fail_write(write_records[t][r].initiator, write_records[t][r].token, false);
    write_records[t][r].zombie := true;
    write_records[t][r].zero_all := true;
  end;

  rule "acceptance timeout on AR"
    (hung[t] | (LATE_ACCEPTS & faults_left > 0))
    & presented_read(t) < READ_CREDITS & !read_records[t][presented_read(t)].zombie
  ==>
  var r: 0..READ_CREDITS;
  begin
    if !hung[t] then faults_left := faults_left - 1; end;
    r := presented_read(t);
    fail_read(read_records[t][r].initiator, read_records[t][r].token);
    read_records[t][r].zombie := true;
  end;

  -- A target that can act does so within the limit, so only a hung target
  -- or one that the block itself holds up can run the timer out.
  rule "response timeout isolates the target"
    target_owes(t) & (hung[t] | !target_can_act(t))
  ==>
  begin
    isolate(t);
  end;

  rule "W timeout completes the burst with strobes zero"
    w_timer_counts(t) & !can_deliver(t)
  ==>
  var h: 0..WRITE_CREDITS;
  begin
    h := w_order_head(t);
    fail_write(write_records[t][h].initiator, write_records[t][h].token, true);
    write_records[t][h].zombie := true;
    write_records[t][h].generate := true;
  end;
end;

-- Keep the end of the scenario alive, so that only a real deadlock is stuck.
-- Every other rule moves the scenario forward, so the graph has no cycles and
-- a reachable end for every state follows from the absence of stuck states.

function finished(): boolean;
begin
  return forall i: Initiator do
    writes_left[i] = 0 & reads_left[i] = 0 & read_count[i] = 0
    & (stalled[i] | write_count[i] = 0)
  end;
end;

rule "scenario finished"
  finished()
==>
begin
end;

-- properties

invariant "response timer runs only against a target that can answer"
  forall t: Target do
    (target_owes(t) & !hung[t]) -> target_can_act(t)
  end;

invariant "W timer runs only against an initiator that withholds its beats"
  forall t: Target do
    w_timer_fair(t)
  end;

invariant "W order FIFO and beat counters agree"
  forall t: Target do
    forall r: 0..WRITE_CREDITS-1 do
      r < write_record_count[t] -> write_records[t][r].received <= write_records[t][r].forwarded
    end
  end;
