const
  PARTITIONS: 4;
  KINDS: 11;
  LONGEST: 7;
  WRITES: 14;
  READS: 2;
  SATURATE: 7;
  ANSWER_LIMIT: 8;

  -- top spacing rules, in cycles between messages on the chain
  PACING: 4;
  DEPENDENT_GAP: 6;

  -- seeded faults for the negative runs: 0 none, 1 a withdrawn counter read
  -- frees the top before its answer has returned, 2 a newer write overtakes
  -- a held one, 3 a counter read is answered and also passed on
  FAULT: 0;

  LEAF_INSERT: 1;
  ASCENDING_SPLIT: 2;
  DESCENDING_SPLIT: 3;
  EVEN_SPLIT_NEW_LEAF: 4;
  EVEN_SPLIT_OLD_LEAF: 5;
  LEVEL1_EVEN_SPLIT: 6;
  LEVEL1_DESCENDING_SPLIT: 7;
  LEVEL1_ASCENDING_SPLIT: 8;
  FIRST_INSERT: 9;
  RESULT_UPDATE: 10;
  LEAF_ROTATION: 11;

type
  kind_t: 1..KINDS;
  position_t: 0..PARTITIONS-1;
  port_t: 0..PARTITIONS-1;
  sequence_t: 0..WRITES-1;
  step_t: 0..LONGEST-1;
  operation_t: enum { NODE_WRITE, ROOT_WRITE, RESULT_WRITE };

  message_t: record
    valid: boolean;
    read: boolean;
    sequence: sequence_t;
    distance: 0..PARTITIONS-1;
    port: port_t;
  end;

  holding_t: record
    valid: boolean;
    sequence: sequence_t;
    wait: 0..2;
  end;

  answer_t: record
    valid: boolean;
    port: port_t;
  end;

  partition_t: record
    output: message_t;
    holding: holding_t;
    busy: 0..2;
    applied: 0..WRITES;
    status: answer_t;
  end;

  request_t: record
    valid: boolean;
    sent: boolean;
    port: port_t;
  end;

  outstanding_t: record
    valid: boolean;
    waited: boolean;
    port: port_t;
    age: 0..ANSWER_LIMIT;
  end;

var
  first: kind_t;
  second: kind_t;
  sent: 0..WRITES;
  since: 0..SATURATE;
  since_insert: 0..SATURATE;
  requests: 0..READS;
  request: request_t;
  outstanding: outstanding_t;

  -- position 0 is u_port3, next to the top
  partition: array [position_t] of partition_t;

-- engine message sequence of each insert kind

function Length(k: kind_t): 1..LONGEST;
begin
  switch k
  case LEAF_INSERT: return 2;
  case ASCENDING_SPLIT: return 3;
  case DESCENDING_SPLIT: return 4;
  case EVEN_SPLIT_NEW_LEAF: return 6;
  case EVEN_SPLIT_OLD_LEAF: return 7;
  case LEVEL1_EVEN_SPLIT: return 5;
  case LEVEL1_DESCENDING_SPLIT: return 5;
  case LEVEL1_ASCENDING_SPLIT: return 4;
  case FIRST_INSERT: return 5;
  case RESULT_UPDATE: return 1;
  case LEAF_ROTATION: return 4;
  endswitch;
end;

function Operation(k: kind_t; i: step_t): operation_t;
begin
  switch k
  case LEAF_INSERT:
    if i = 0 then return RESULT_WRITE; else return NODE_WRITE; end;
  case ASCENDING_SPLIT:
    if i = 0 then return RESULT_WRITE; else return NODE_WRITE; end;
  case DESCENDING_SPLIT:
    if i = 0 | i = 3 then return RESULT_WRITE; else return NODE_WRITE; end;
  case EVEN_SPLIT_NEW_LEAF:
    if i < 3 then return RESULT_WRITE; else return NODE_WRITE; end;
  case EVEN_SPLIT_OLD_LEAF:
    if i < 3 | i = 5 then return RESULT_WRITE; else return NODE_WRITE; end;
  case LEVEL1_EVEN_SPLIT, LEVEL1_ASCENDING_SPLIT:
    if i = 0 then return RESULT_WRITE; elsif i = 3 then return ROOT_WRITE; else return NODE_WRITE; end;
  case LEVEL1_DESCENDING_SPLIT:
    if i = 0 | i = 4 then return RESULT_WRITE; elsif i = 3 then return ROOT_WRITE; else return NODE_WRITE; end;
  case FIRST_INSERT:
    if i < 2 then return RESULT_WRITE; elsif i = 4 then return ROOT_WRITE; else return NODE_WRITE; end;
  case RESULT_UPDATE:
    return RESULT_WRITE;
  case LEAF_ROTATION:
    if i = 0 then return RESULT_WRITE; elsif i = 2 then return ROOT_WRITE; else return NODE_WRITE; end;
  endswitch;
end;

-- a write that reuses or rewrites an entry which the commit before it released
function Dependent(k: kind_t; i: step_t): boolean;
begin
  return (k = DESCENDING_SPLIT & i = 3) | (k = EVEN_SPLIT_OLD_LEAF & i = 5)
         | (k = LEVEL1_DESCENDING_SPLIT & i = 4);
end;

function Total(): 0..WRITES;
begin
  return Length(first) + Length(second);
end;

function Kind(s: sequence_t): kind_t;
begin
  if s < Length(first) then return first; else return second; end;
end;

function Step(s: sequence_t): step_t;
begin
  if s < Length(first) then return s; else return s - Length(first); end;
end;

-- a leaf rotation that follows another one takes the entry that the other released
function Gap(s: sequence_t): 0..SATURATE;
begin
  if s = 0 then
    return 0;
  elsif Dependent(Kind(s), Step(s)) | (s = Length(first) & first = LEAF_ROTATION & second = LEAF_ROTATION) then
    return DEPENDENT_GAP;
  else
    return PACING;
  end;
end;

function Table(s: sequence_t): boolean;
begin
  return Operation(Kind(s), Step(s)) = RESULT_WRITE;
end;

-- write waiting in a partition: the held one first, then the one in the hop register
function Pending(p: partition_t): boolean;
begin
  return p.holding.valid | (p.output.valid & !p.output.read);
end;

function PendingSequence(p: partition_t): sequence_t;
begin
  if p.holding.valid then return p.holding.sequence; else return p.output.sequence; end;
end;

-- a lookup reads the node bank in cycles 2 and 4 and the result table in
-- cycle 6, at least three cycles apart, so the bank is busy at most two
-- cycles in a row and the table never two
function MayBeBusy(p: partition_t): boolean;
begin
  if !Pending(p) then
    return false;
  elsif Table(PendingSequence(p)) then
    return p.busy < 1;
  else
    return p.busy < 2;
  end;
end;

procedure Apply(var p: partition_t; s: sequence_t);
begin
  assert s = p.applied "a partition applies writes out of order";
  p.applied := p.applied + 1;
end;

function Quiet(): boolean;
begin
  for i: position_t do
    if partition[i].output.valid | partition[i].holding.valid | partition[i].status.valid then
      return false;
    end;
  end;
  return true;
end;

ruleset a: kind_t; b: kind_t do
  startstate
  begin
    first := a;
    second := b;
    sent := 0;
    since := SATURATE;
    since_insert := SATURATE;
    requests := 0;
    undefine request;
    request.valid := false;
    undefine outstanding;
    outstanding.valid := false;
    for i: position_t do
      undefine partition[i];
      partition[i].output.valid := false;
      partition[i].holding.valid := false;
      partition[i].status.valid := false;
      partition[i].busy := 0;
      partition[i].applied := 0;
    end;
  end;
end;

-- one core_clk cycle. action: 0 idle, 1 next insert message, 2 counter
-- read. event from the cfg side: 0 none, 1 to 4 a read of port event - 1,
-- 5 the read is withdrawn.
ruleset action: 0..2; event: 0..5; b0: boolean; b1: boolean; b2: boolean; b3: boolean do
  rule "cycle"
    (action != 1 | (sent < Total() & since >= PACING & since_insert >= Gap(sent)))
    & (action != 2 | (request.valid & !request.sent & !outstanding.valid & since >= PACING))
    & (event = 0 | (event <= 4 & !request.valid & requests < READS) | (event = 5 & request.valid))
    & (!b0 | MayBeBusy(partition[0])) & (!b1 | MayBeBusy(partition[1]))
    & (!b2 | MayBeBusy(partition[2])) & (!b3 | MayBeBusy(partition[3]))
  ==>
  var upd: message_t;
      next: array [position_t] of partition_t;
      busy: boolean;
      applied: boolean;
      overtaken: boolean;
      answer: answer_t;
  begin

    -- top puts a message on the chain
    undefine upd;
    upd.valid := false;
    if action = 1 then
      upd.valid := true;
      upd.read := false;
      upd.sequence := sent;
      sent := sent + 1;
      since := 1;
      since_insert := 1;
    else
      if since < SATURATE then
        since := since + 1;
      end;
      if since_insert < SATURATE then
        since_insert := since_insert + 1;
      end;
    end;
    if action = 2 then
      upd.valid := true;
      upd.read := true;
      upd.port := request.port;
      upd.distance := PARTITIONS - 1 - request.port;
      request.sent := true;
      outstanding.valid := true;
      outstanding.waited := true;
      outstanding.port := request.port;
      outstanding.age := 0;
      since := 1;
    end;

    -- every partition: pending write, hop register, status register
    next := partition;
    for i: position_t do
      alias p: partition[i] do
      alias n: next[i] do

        if i = 0 then
          busy := b0;
        elsif i = 1 then
          busy := b1;
        elsif i = 2 then
          busy := b2;
        else
          busy := b3;
        end;

        applied := false;
        overtaken := false;
        if Pending(p) then
          if !busy then
            Apply(n, PendingSequence(p));
            n.busy := 0;
            applied := true;
          elsif FAULT = 2 & p.holding.valid & p.output.valid & !p.output.read then
            Apply(n, p.output.sequence);
            n.busy := p.busy + 1;
            overtaken := true;
          else
            n.busy := p.busy + 1;
          end;
        end;

        if p.holding.valid then
          if applied then
            if p.output.valid & !p.output.read then
              n.holding.sequence := p.output.sequence;
              n.holding.wait := 1;
            else
              undefine n.holding;
              n.holding.valid := false;
            end;
          else
            assert !(p.output.valid & !p.output.read) | overtaken "holding register overflow";
            assert p.holding.wait < 2 "a write waits more than two cycles";
            n.holding.wait := p.holding.wait + 1;
          end;
        elsif p.output.valid & !p.output.read & !applied then
          n.holding.valid := true;
          n.holding.sequence := p.output.sequence;
          n.holding.wait := 1;
        end;

        -- the message on upd_in
        if i > 0 then
          upd := partition[i-1].output;
        end;
        if i < PARTITIONS - 1 then
          answer := partition[i+1].status;
        else
          undefine answer;
          answer.valid := false;
        end;

        undefine n.output;
        n.output.valid := false;
        if upd.valid then
          if upd.read & upd.distance = 0 then
            assert !answer.valid "two answers meet on the status chain";
            answer.valid := true;
            answer.port := PARTITIONS - 1 - i;
            assert answer.port = upd.port "a counter read is answered by the wrong port";
            if FAULT = 3 then
              assert i < PARTITIONS - 1 "a counter read runs off the end of the chain";
              n.output := upd;
            end;
          else
            assert !(upd.read & i = PARTITIONS - 1) "a counter read runs off the end of the chain";
            n.output := upd;
            if upd.read then
              n.output.distance := upd.distance - 1;
            end;
          end;
        end;
        n.status := answer;
        if !answer.valid then
          undefine n.status;
          n.status.valid := false;
        end;
        if !Pending(n) then
          n.busy := 0;
        end;
      end;
      end;
    end;

    -- answer reaches the top from u_port3
    if partition[0].status.valid then
      assert outstanding.valid "an answer arrives with no counter read outstanding";
      assert partition[0].status.port = outstanding.port "an answer comes from the wrong port";
      if outstanding.waited then
        assert request.valid & request.sent & request.port = outstanding.port
          "an answer is handed to a read that did not send it";
        undefine request;
        request.valid := false;
      end;
      undefine outstanding;
      outstanding.valid := false;
    elsif outstanding.valid & action != 2 then
      assert outstanding.age < ANSWER_LIMIT - 1 "a counter read gets no answer";
      outstanding.age := outstanding.age + 1;
    end;
    partition := next;

    -- cfg side
    if event >= 1 & event <= 4 then
      request.valid := true;
      request.sent := false;
      request.port := event - 1;
      requests := requests + 1;
    elsif event = 5 & request.valid then
      if request.sent & outstanding.valid then
        if FAULT = 1 then
          undefine outstanding;
          outstanding.valid := false;
        else
          outstanding.waited := false;
        end;
      end;
      undefine request;
      request.valid := false;
    end;
  end;
end;

invariant "every partition applies every write exactly once"
  (sent = Total() & Quiet())
  -> forall i: position_t do partition[i].applied = Total() end;

liveness "the chain drains and every counter read is answered"
  Quiet() & !outstanding.valid & (request.valid -> request.sent);
