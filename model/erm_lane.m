-- CONSTANTS

const
  WORDS: 2;
  SLOTS: 2;
  THRESHOLD: 3;                    -- membrane resets to zero at or above
  MAX_WEIGHT: 2;
  FORWARD_D3: true;                -- false removes the distance-3 bypass

-- TYPES

type
  word_t: 0..WORDS-1;
  slot_t: 0..SLOTS-1;
  value_t: 0..THRESHOLD-1;
  weight_t: 1..MAX_WEIGHT;
  sum_t: 0..THRESHOLD-1+MAX_WEIGHT;
  data_t: array[slot_t] of value_t;

  update_t: record
    word: word_t;
    slot: slot_t;
    weight: weight_t;
    expect: data_t;                -- reference word after this update
    spike: boolean;                -- reference spike
  end;

  head_t: record
    valid: boolean;
    u: update_t;
  end;

  l1_t: record
    valid: boolean;
    u: update_t;
    data: data_t;                  -- SRAM output
  end;

  l2_t: record
    valid: boolean;
    u: update_t;
    data: data_t;
    near: boolean;                 -- distance 2, take the first forwarding register
    far: boolean;                  -- distance 3, take the second
  end;

  l3_t: record
    valid: boolean;
    u: update_t;
    data: data_t;
    sum: sum_t;
  end;

  forward_t: record
    valid: boolean;
    word: word_t;
    data: data_t;
  end;

var
  head: head_t;                    -- update offered to L0
  l1: l1_t;
  l2: l2_t;
  l3: l3_t;
  forward1: forward_t;             -- word written at the last edge
  forward2: forward_t;             -- word written one edge earlier
  bank: array[word_t] of data_t;
  reference: array[word_t] of data_t;

-- RESET

startstate "reset"
begin
  undefine head;
  undefine l1;
  undefine l2;
  undefine l3;
  undefine forward1;
  undefine forward2;
  head.valid := false;
  l1.valid := false;
  l2.valid := false;
  l3.valid := false;
  forward1.valid := false;
  forward2.valid := false;
  for w: word_t do
    for s: slot_t do
      bank[w][s] := 0;
      reference[w][s] := 0;
    end;
  end;
end;

-- CYCLE RULE

-- An offer is made only to an empty L0, and a spike queue stall only where
-- an update waits, to avoid duplicate successors.
ruleset offer: boolean; word: word_t; slot: slot_t; weight: weight_t; admit: boolean do
  rule "cycle"
    (offer | (word = 0 & slot = 0 & weight = 1))
    & (!offer | !head.valid)
    & (admit | offer | head.valid)
  ==>
  var
    issue: boolean;
    written: data_t;
    spike: boolean;
    source: data_t;
    sum: sum_t;
    next_head: head_t;
    next_l1: l1_t;
    next_l2: l2_t;
    next_l3: l3_t;
    next_forward1: forward_t;
    next_bank: array[word_t] of data_t;
  begin
    next_head := head;
    next_bank := bank;

    -- L0 offer
    if offer then
      next_head.valid := true;
      next_head.u.word := word;
      next_head.u.slot := slot;
      next_head.u.weight := weight;
    end;

    -- L3 compare, reset, merge, write
    undefine next_forward1;
    next_forward1.valid := false;
    if l3.valid then
      written := l3.data;
      spike := l3.sum >= THRESHOLD;
      if spike then
        written[l3.u.slot] := 0;
      else
        written[l3.u.slot] := l3.sum;
      end;
      assert "bank word differs from the reference" written = l3.u.expect;
      assert "spike differs from the reference" spike = l3.u.spike;
      if spike then
        cover "reset to zero" true;
      end;
      next_bank[l3.u.word] := written;
      next_forward1.valid := true;
      next_forward1.word := l3.u.word;
      next_forward1.data := written;
    end;

    -- L2 forwarding select, slot select, add
    undefine next_l3;
    next_l3.valid := false;
    if l2.valid then
      if l2.near then
        assert "distance-2 match without its word" forward1.valid & forward1.word = l2.u.word;
        cover "distance-2 forward" true;
        source := forward1.data;
      elsif l2.far then
        assert "distance-3 match without its word" forward2.valid & forward2.word = l2.u.word;
        cover "distance-3 forward" true;
        source := forward2.data;
      else
        source := l2.data;
      end;
      sum := source[l2.u.slot] + l2.u.weight;
      next_l3.valid := true;
      next_l3.u := l2.u;
      next_l3.data := source;
      next_l3.sum := sum;
    end;

    -- L1 word and registered match
    undefine next_l2;
    next_l2.valid := false;
    if l1.valid then
      next_l2.valid := true;
      next_l2.u := l1.u;
      next_l2.data := l1.data;
      next_l2.near := l3.valid & l3.u.word = l1.u.word;
      next_l2.far := FORWARD_D3 & forward1.valid & forward1.word = l1.u.word;

      -- The two forwarded words would be of updates one cycle apart, which the
      -- distance-1 hold keeps out, so the distance-2 priority is never used.
      assert "distance 2 and 3 match together" !(next_l2.near & next_l2.far);
    end;

    -- L0 hazard check and issue
    undefine next_l1;
    next_l1.valid := false;
    issue := false;
    if next_head.valid then
      if l1.valid & l1.u.word = next_head.u.word then
        cover "distance-1 hold" true;
      elsif !admit then
        cover "spike queue stall" true;
      else
        issue := true;
      end;
    end;
    if issue then
      next_l1.valid := true;
      next_l1.u := next_head.u;

      -- reference in issue order
      sum := reference[next_head.u.word][next_head.u.slot] + next_head.u.weight;
      next_l1.u.spike := sum >= THRESHOLD;
      if sum >= THRESHOLD then
        reference[next_head.u.word][next_head.u.slot] := 0;
      else
        reference[next_head.u.word][next_head.u.slot] := sum;
      end;
      next_l1.u.expect := reference[next_head.u.word];

      -- SRAM read on the write edge
      if l3.valid & l3.u.word = next_head.u.word then
        if l3.u.slot != next_head.u.slot then
          cover "different slot of one word at distance 3" true;
        end;
        undefine next_l1.data;
      else
        next_l1.data := bank[next_head.u.word];
      end;

      undefine next_head;
      next_head.valid := false;
    end;

    head := next_head;
    l1 := next_l1;
    l2 := next_l2;
    l3 := next_l3;
    forward2 := forward1;
    forward1 := next_forward1;
    bank := next_bank;
  end;
end;

-- PROPERTIES

invariant "bank equals the reference when the pipeline is empty"
  (l1.valid | l2.valid | l3.valid) | bank = reference;
