-- Teslin-XBAR tracker and grant pipeline

const
  INITIATORS: 2;
  TARGETS: 2;
  IDS: 2;
  ENTRIES: 4;
  CREDITS: 2;
  REQUESTS_EACH: 2;
  BEATS: 2;

  -- true for the AW and W channels, false for AR and R
  WRITES: true;

  -- design rules, each set false by one of the negative runs
  CREDIT_RETURN_COUNTED: true;
  GRANT_CHECKS_CREDIT: true;

type
  Initiator: 0..INITIATORS-1;
  Target: 0..TARGETS-1;
  Id: 0..IDS-1;
  Entry: 0..ENTRIES-1;
  BeatCount: 0..BEATS;
  State: enum { ALLOCATED, SENT, DONE };
  Choice: 0..TARGETS*IDS;

  Request: record
    target: Target;
    id: Id;
  end;

  Admitted: record
    target: Target;
    id: Id;
    entry: Entry;
  end;

  Slot: record
    target: Target;
    id: Id;
    state: State;
    taken: BeatCount;
  end;

  Granted: record
    initiator: Initiator;
    id: Id;
    entry: Entry;
  end;

  Outstanding: record
    initiator: Initiator;
    id: Id;
    entry: Entry;
    received: BeatCount;
  end;

var
  -- initiator side, stages 1 to 3 and the entry table
  input_reg: array [Initiator] of Request;
  input_valid: array [Initiator] of boolean;
  firewall_reg: array [Initiator] of Request;
  firewall_valid: array [Initiator] of boolean;
  admit_reg: array [Initiator] of Admitted;
  admit_valid: array [Initiator] of boolean;
  slots: array [Initiator] of array [Entry] of Slot;
  slot_head: array [Initiator] of Entry;
  slot_count: array [Initiator] of 0..ENTRIES;
  requests_left: array [Initiator] of 0..REQUESTS_EACH;

  -- target side, stage 4 and the credit and W order tables
  out_reg: array [Target] of Granted;
  out_valid: array [Target] of boolean;
  credit: array [Target] of 0..CREDITS;
  pointer: array [Target] of Initiator;
  w_order: array [Target] of array [0..CREDITS-1] of Granted;
  w_order_count: array [Target] of 0..CREDITS;
  at_target: array [Target] of array [0..CREDITS-1] of Outstanding;
  at_target_count: array [Target] of 0..CREDITS;
  response_reg: array [Target] of Granted;
  response_valid: array [Target] of boolean;
  run_ended: boolean;

-- lookups

function slot_index(i: Initiator; n: 0..ENTRIES-1): Entry;
begin
  return (slot_head[i] + n) % ENTRIES;
end;

function in_flight(t: Target): 0..CREDITS+1;
var n: 0..CREDITS+1;
begin
  n := at_target_count[t];
  if out_valid[t] then n := n + 1; end;
  return n;
end;

function oldest_of_id(t: Target; r: 0..CREDITS-1): boolean;
begin
  for q := 0 to CREDITS-1 do
    if q < r then
      if at_target[t][q].initiator = at_target[t][r].initiator
         & at_target[t][q].id = at_target[t][r].id then
        return false;
      end;
    end;
  end;
  return true;
end;

function can_respond(t: Target; r: 0..CREDITS-1): boolean;
begin
  if r >= at_target_count[t] then return false; end;
  if WRITES & at_target[t][r].received < BEATS then return false; end;
  return oldest_of_id(t, r);
end;

-- oldest entry of the initiator that still owes W beats, or ENTRIES
function beat_entry(i: Initiator): 0..ENTRIES;
begin
  for n := 0 to ENTRIES-1 do
    if n < slot_count[i] then
      if slots[i][slot_index(i, n)].taken < BEATS then return slot_index(i, n); end;
    end;
  end;
  return ENTRIES;
end;

function finished(): boolean;
begin
  return forall i: Initiator do
    requests_left[i] = 0 & !input_valid[i] & !firewall_valid[i] & !admit_valid[i]
    & slot_count[i] = 0
  end;
end;

startstate
begin
  undefine input_reg;
  undefine firewall_reg;
  undefine admit_reg;
  undefine slots;
  undefine out_reg;
  undefine w_order;
  undefine at_target;
  undefine response_reg;
  for i: Initiator do
    input_valid[i] := false;
    firewall_valid[i] := false;
    admit_valid[i] := false;
    slot_head[i] := 0;
    slot_count[i] := 0;
    requests_left[i] := REQUESTS_EACH;
  end;
  for t: Target do
    out_valid[t] := false;
    credit[t] := CREDITS;
    pointer[t] := 0;
    w_order_count[t] := 0;
    at_target_count[t] := 0;
    response_valid[t] := false;
  end;
  run_ended := false;
end;

-- One rule is one fclk cycle. The parameters are the ports' inputs in that
-- cycle: a new request at each initiator (0 for none) and, at each target,
-- whether it accepts the address and which outstanding burst it completes
-- (0 for none). Every table and counter is read as it was at the start of
-- the cycle. Only the advance of each stage reaches the stage before it in
-- the same cycle, as a ready signal does.
ruleset new0: Choice; new1: Choice; accept0: boolean; accept1: boolean;
        answer0: 0..CREDITS; answer1: 0..CREDITS do
  rule "fclk cycle"
    (new0 = 0 | requests_left[0] > 0) & (new1 = 0 | requests_left[1] > 0)
    & (!accept0 | out_valid[0]) & (!accept1 | out_valid[1])
    & (answer0 = 0 | can_respond(0, answer0 - 1))
    & (answer1 = 0 | can_respond(1, answer1 - 1))
  ==>
  var
    new: array [Initiator] of Choice;
    accept: array [Target] of boolean;
    answer: array [Target] of 0..CREDITS;
    returned: array [Target] of boolean;
    granted: array [Target] of boolean;
    grant_of: array [Initiator] of boolean;
    released: array [Initiator] of boolean;
    admitted: array [Initiator] of boolean;
    moved2: array [Initiator] of boolean;
    beat_taken: array [Initiator] of boolean;
    winner: Initiator;
    found: boolean;
    i: Initiator;
    e: 0..ENTRIES;
    n: 0..ENTRIES;
    d: Granted;
    was_free: array [Initiator] of 0..ENTRIES;
  begin
    new[0] := new0;
    new[1] := new1;
    accept[0] := accept0;
    accept[1] := accept1;
    answer[0] := answer0;
    answer[1] := answer1;
    for i2: Initiator do
      was_free[i2] := ENTRIES - slot_count[i2];
      released[i2] := false;
      grant_of[i2] := false;
      admitted[i2] := false;
      moved2[i2] := false;
      beat_taken[i2] := false;
    end;

    -- release the oldest completed entry at each initiator port
    for i2: Initiator do
      if slot_count[i2] > 0 then
        if slots[i2][slot_head[i2]].state = DONE
           & (!WRITES | slots[i2][slot_head[i2]].taken = BEATS) then
          undefine slots[i2][slot_head[i2]];
          slot_head[i2] := (slot_head[i2] + 1) % ENTRIES;
          slot_count[i2] := slot_count[i2] - 1;
          released[i2] := true;
        end;
      end;
    end;

    -- write last cycle's registered responses into the entry tables
    for t: Target do
      if response_valid[t] then
        d := response_reg[t];
        e := ENTRIES;
        for k := ENTRIES-1 to 0 by -1 do
          if k < slot_count[d.initiator] then
            if slots[d.initiator][slot_index(d.initiator, k)].state = SENT
               & slots[d.initiator][slot_index(d.initiator, k)].target = t
               & slots[d.initiator][slot_index(d.initiator, k)].id = d.id then
              e := slot_index(d.initiator, k);
            end;
          end;
        end;
        if e = ENTRIES then error "response that no entry expects"; end;
        if e != d.entry then error "response written into another entry of the initiator"; end;
        slots[d.initiator][e].state := DONE;
        response_valid[t] := false;
        undefine response_reg[t];
      end;
    end;

    -- register the target responses, which returns their credits
    for t: Target do
      returned[t] := false;
      if answer[t] > 0 then
        response_reg[t].initiator := at_target[t][answer[t] - 1].initiator;
        response_reg[t].id := at_target[t][answer[t] - 1].id;
        response_reg[t].entry := at_target[t][answer[t] - 1].entry;
        response_valid[t] := true;
        returned[t] := true;
        for q := 0 to CREDITS-2 do
          if q >= answer[t] - 1 & q + 1 < at_target_count[t] then
            at_target[t][q] := at_target[t][q+1];
          end;
        end;
        at_target_count[t] := at_target_count[t] - 1;
        undefine at_target[t][at_target_count[t]];
      end;
    end;

    -- move one W beat per target, in W order, once the address is accepted
    if WRITES then
      for t: Target do
        if w_order_count[t] > 0 then
          d := w_order[t][0];
          e := beat_entry(d.initiator);
          found := false;
          for q := 0 to CREDITS-1 do
            if q < at_target_count[t] & !found then
              if at_target[t][q].received < BEATS then
                found := true;
                if e = d.entry & !beat_taken[d.initiator] then
                  if at_target[t][q].initiator != d.initiator | at_target[t][q].entry != d.entry
                     | at_target[t][q].received != slots[d.initiator][e].taken then
                    error "target got a W beat of another burst or out of order";
                  end;
                  at_target[t][q].received := at_target[t][q].received + 1;
                  slots[d.initiator][e].taken := slots[d.initiator][e].taken + 1;
                  beat_taken[d.initiator] := true;
                  if slots[d.initiator][e].taken = BEATS then
                    for q2 := 0 to CREDITS-2 do
                      if q2 + 1 < w_order_count[t] then w_order[t][q2] := w_order[t][q2+1]; end;
                    end;
                    w_order_count[t] := w_order_count[t] - 1;
                    undefine w_order[t][w_order_count[t]];
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- accept addresses at the targets
    for t: Target do
      if accept[t] then
        at_target[t][at_target_count[t]].initiator := out_reg[t].initiator;
        at_target[t][at_target_count[t]].id := out_reg[t].id;
        at_target[t][at_target_count[t]].entry := out_reg[t].entry;
        at_target[t][at_target_count[t]].received := 0;
        at_target_count[t] := at_target_count[t] + 1;
      end;
    end;

    -- Grant in stage 4, round robin from the pointer. The grant sees the
    -- credit count and the output register as they were at the start of
    -- the cycle, so a credit returned in this cycle counts from the next.
    for t: Target do
      granted[t] := false;
      if !out_valid[t] & (!GRANT_CHECKS_CREDIT | credit[t] > 0) then
        found := false;
        for step := 0 to INITIATORS-1 do
          i := (pointer[t] + step) % INITIATORS;
          if !found & admit_valid[i] then
            if admit_reg[i].target = t then
              found := true;
              winner := i;
            end;
          end;
        end;
        if found then
          granted[t] := true;
          grant_of[winner] := true;
          out_reg[t].initiator := winner;
          out_reg[t].id := admit_reg[winner].id;
          out_reg[t].entry := admit_reg[winner].entry;
          slots[winner][admit_reg[winner].entry].state := SENT;
          pointer[t] := (winner + 1) % INITIATORS;
          if WRITES then
            w_order[t][w_order_count[t]] := out_reg[t];
            w_order_count[t] := w_order_count[t] + 1;
          end;
        end;
      end;
      if accept[t] & !granted[t] then
        out_valid[t] := false;
        undefine out_reg[t];
      end;
      if granted[t] then out_valid[t] := true; end;
    end;

    -- update the credit counters with both events of the cycle
    for t: Target do
      if granted[t] & !(returned[t] & CREDIT_RETURN_COUNTED) then
        if credit[t] = 0 then error "grant with no credit left"; end;
        credit[t] := credit[t] - 1;
      elsif returned[t] & CREDIT_RETURN_COUNTED & !granted[t] then
        credit[t] := credit[t] + 1;
      end;
    end;

    -- Admit in stage 3. An entry freed in this cycle is seen free from the
    -- next cycle, as the allocation reads the count of the cycle's start.
    for i2: Initiator do
      if firewall_valid[i2] & (!admit_valid[i2] | grant_of[i2]) & was_free[i2] > 0 then
        n := slot_count[i2];
        admit_reg[i2].target := firewall_reg[i2].target;
        admit_reg[i2].id := firewall_reg[i2].id;
        admit_reg[i2].entry := slot_index(i2, n);
        slots[i2][slot_index(i2, n)].target := firewall_reg[i2].target;
        slots[i2][slot_index(i2, n)].id := firewall_reg[i2].id;
        slots[i2][slot_index(i2, n)].state := ALLOCATED;
        slots[i2][slot_index(i2, n)].taken := 0;
        slot_count[i2] := slot_count[i2] + 1;
        admit_valid[i2] := true;
        admitted[i2] := true;
      elsif grant_of[i2] then
        admit_valid[i2] := false;
        undefine admit_reg[i2];
      end;
    end;

    -- move stage 2 and take new requests at stage 1
    for i2: Initiator do
      if input_valid[i2] & (!firewall_valid[i2] | admitted[i2]) then
        firewall_reg[i2] := input_reg[i2];
        firewall_valid[i2] := true;
        moved2[i2] := true;
      elsif admitted[i2] then
        firewall_valid[i2] := false;
        undefine firewall_reg[i2];
      end;
      if new[i2] > 0 & (!input_valid[i2] | moved2[i2]) then
        input_reg[i2].target := (new[i2] - 1) / IDS;
        input_reg[i2].id := (new[i2] - 1) % IDS;
        input_valid[i2] := true;
        requests_left[i2] := requests_left[i2] - 1;
      elsif moved2[i2] then
        input_valid[i2] := false;
        undefine input_reg[i2];
      end;
    end;
  end;
end;

-- Idle cycles repeat a state, so a stuck pipeline shows as a state whose
-- every cycle repeats it. Let the end of the run alone move on, so that the
-- check for such states finds every request that can never be answered.
rule "end of run"
  finished()
==>
begin
  run_ended := !run_ended;
end;

-- properties

invariant "credits and bursts in flight add up"
  forall t: Target do
    credit[t] + in_flight(t) = CREDITS
  end;

invariant "entry table holds every admitted request"
  forall i: Initiator do
    admit_valid[i] -> slots[i][admit_reg[i].entry].state = ALLOCATED
  end;

invariant "W order holds exactly the granted writes that owe beats"
  forall t: Target do
    !WRITES | w_order_count[t] <= in_flight(t)
  end;
