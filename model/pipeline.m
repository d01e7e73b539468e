const
  KEYS: 4;
  BLOCK: 5;
  SLOTS: 8;
  ENTRIES: 30;
  NO_ROUTE: 0;
  REPLACED: 64;
  JUNK: 127;
  SCENARIOS: 21;
  MESSAGES: 8;
  REPRESENTATIVES: 10;
  SATURATE: 7;

  -- lookups start at least this many cycles apart
  LOOKUP_SPACING: 3;

  -- top spacing rules, in cycles between messages on the chain
  PACING: 4;
  DEPENDENT_GAP: 6;

  -- seeded faults for the negative runs: 0 none, 1 commit before the new
  -- node, 2 write scheduler ignores lookup reads, 3 a rotation writes the
  -- giver before the receiver, 4 a rotation writes the separator before the
  -- receiver
  FAULT: 0;

  -- 0 checks every scenario, otherwise only the one named
  SCENARIO: 0;

  -- off leaves the data check to find what the ownership checks would
  OWNERSHIP: true;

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
  RELEASED_ENTRY_INSERT: 11;
  LEVEL1_DESCENDING_REWRITE: 12;
  LEAF_ROTATION_RIGHT: 13;
  LEAF_ROTATION_LEFT: 14;
  ROOT_ROTATION_RIGHT: 15;
  ROOT_ROTATION_LEFT: 16;
  SPILL_RIGHT: 17;
  SPILL_LEFT: 18;
  INSERT_BY_ROTATION: 19;
  ROTATION_CHAIN_RIGHT: 20;
  ROTATION_CHAIN_LEFT: 21;

type
  key_t: 0..63;
  value_t: 0..127;
  count_t: 0..KEYS;
  pointer_t: 0..7;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  address_t: 0..ENTRIES-1;
  scenario_t: 1..SCENARIOS;
  index_t: 0..MESSAGES-1;
  stage_t: 1..6;
  wait_t: 0..2;
  level_t: enum { AT_ROOT, AT_LEVEL1, AT_LEAF, AT_ENTRY };
  operation_t: enum { NODE_WRITE, ROOT_WRITE, RESULT_WRITE };
  kind_t: enum { PREPARE, COMMIT, REUSE };

  node_t: record
    count: count_t;
    key: array [0..KEYS-1] of key_t;
    pointer: array [0..KEYS] of pointer_t;
    junk: boolean;
  end;

  memory_t: record
    tree_valid: boolean;
    root: node_t;
    bank: array [slot_t] of node_t;
    result: array [entry_t] of value_t;
  end;

  message_t: record
    operation: operation_t;
    address: address_t;
    node: node_t;
    value: value_t;
    kind: kind_t;
    gap: 0..SATURATE;
  end;

  probe_t: 0..REPRESENTATIVES-1;

  expected_t: record
    key: key_t;
    before: value_t;
    after: value_t;
  end;

  lookup_t: record
    valid: boolean;
    probe: probe_t;
    empty_root: boolean;
    level: level_t;
    address: address_t;
  end;

  register_t: record
    valid: boolean;
    index: index_t;
    wait: wait_t;
  end;

var
  scenario: scenario_t;
  probes: 0..REPRESENTATIVES;
  expected: array [probe_t] of expected_t;
  memory: memory_t;
  pipeline: array [stage_t] of lookup_t;
  hop: register_t;
  holding: register_t;
  sent: 0..MESSAGES;
  since: 0..SATURATE;

-- node words

function Node(count: count_t; k0: key_t; k1: key_t; k2: key_t; k3: key_t;
              p0: pointer_t; p1: pointer_t; p2: pointer_t; p3: pointer_t;
              p4: pointer_t): node_t;
var n: node_t;
begin
  n.count := count;
  n.key[0] := k0;
  n.key[1] := k1;
  n.key[2] := k2;
  n.key[3] := k3;
  n.pointer[0] := p0;
  n.pointer[1] := p1;
  n.pointer[2] := p2;
  n.pointer[3] := p3;
  n.pointer[4] := p4;
  n.junk := false;
  return n;
end;

function Empty(p0: pointer_t): node_t;
begin
  return Node(0, 0, 0, 0, 0, p0, 0, 0, 0, 0);
end;

function Junk(): node_t;
var n: node_t;
begin
  n := Empty(0);
  n.junk := true;
  return n;
end;

function Gap(n: node_t; x: key_t): count_t;
var g: count_t;
begin
  g := 0;
  for i := 0 to KEYS-1 do
    if i < n.count then
      if n.key[i] <= x then
        g := g + 1;
      end;
    end;
  end;
  return g;
end;

-- chain messages

function NodeWrite(slot: slot_t; n: node_t; kind: kind_t; gap: 0..SATURATE): message_t;
var m: message_t;
begin
  m.operation := NODE_WRITE;
  m.address := slot;
  m.node := n;
  m.value := 0;
  m.kind := kind;
  m.gap := gap;
  return m;
end;

function RootWrite(n: node_t; gap: 0..SATURATE): message_t;
var m: message_t;
begin
  m := NodeWrite(0, n, COMMIT, gap);
  m.operation := ROOT_WRITE;
  return m;
end;

function ResultWrite(entry: entry_t; value: value_t; kind: kind_t; gap: 0..SATURATE): message_t;
var m: message_t;
begin
  m := NodeWrite(0, Empty(0), kind, gap);
  m.operation := RESULT_WRITE;
  m.address := entry;
  m.value := value;
  return m;
end;

procedure Apply(var m: memory_t; message: message_t);
begin
  switch message.operation
  case NODE_WRITE:
    m.bank[message.address] := message.node;
  case ROOT_WRITE:
    m.root := message.node;
    m.tree_valid := true;
  case RESULT_WRITE:
    m.result[message.address] := message.value;
  endswitch;
end;

-- trees before the insert

procedure Erase(var m: memory_t);
begin
  m.tree_valid := false;
  m.root := Empty(0);
  for s: slot_t do
    m.bank[s] := Junk();
  end;
  for e: entry_t do
    m.result[e] := JUNK;
  end;
end;

-- root -> level-1 slot 6 -> leaf slot 0 holding [2 4 6 8]
procedure FullLeafTree(var m: memory_t);
begin
  Erase(m);
  m.tree_valid := true;
  m.root := Empty(6);
  m.bank[6] := Empty(0);
  m.bank[0] := Node(4, 2, 4, 6, 8, 0, 1, 2, 3, 4);
  m.result[0] := NO_ROUTE;
  m.result[1] := 2;
  m.result[2] := 4;
  m.result[3] := 6;
  m.result[4] := 8;
end;

-- root -> full level-1 slot 6 [10 20 30 40] over leaves 0 to 4, all empty
procedure FullLevel1Tree(var m: memory_t);
begin
  Erase(m);
  m.tree_valid := true;
  m.root := Empty(6);
  m.bank[6] := Node(4, 10, 20, 30, 40, 0, 1, 2, 3, 4);
  for s := 0 to 4 do
    m.bank[s] := Empty(0);
  end;
  m.result[0] := NO_ROUTE;
  m.result[5] := 10;
  m.result[10] := 20;
  m.result[15] := 30;
  m.result[20] := 40;
end;

-- root -> level-1 slot 6 [10] over leaves 0 and 1, both empty
procedure TwoLeafTree(var m: memory_t);
begin
  Erase(m);
  m.tree_valid := true;
  m.root := Empty(6);
  m.bank[6] := Node(1, 10, 0, 0, 0, 0, 1, 0, 0, 0);
  m.bank[0] := Empty(0);
  m.bank[1] := Empty(0);
  m.result[0] := NO_ROUTE;
  m.result[5] := 10;
end;

-- root [20] over level-1 slots 6 and 7 with leaves 0 and 1, both empty
procedure TwoNodeTree(var m: memory_t);
begin
  Erase(m);
  m.tree_valid := true;
  m.root := Node(1, 20, 0, 0, 0, 6, 7, 0, 0, 0);
  m.bank[6] := Empty(0);
  m.bank[7] := Empty(1);
  m.bank[0] := Empty(0);
  m.bank[1] := Empty(0);
  m.result[0] := NO_ROUTE;
  m.result[5] := 20;
end;

procedure ThreeEmptyLeaves(var m: memory_t);
begin
  for s := 0 to 2 do
    m.bank[s] := Empty(0);
  end;
  m.result[0] := NO_ROUTE;
  m.result[5] := 10;
  m.result[10] := 20;
end;

-- root [20] over level-1 slot 6 [10] with leaves 0 and 1 and slot 7 with
-- leaf 2, all empty
procedure SplitLevel1Tree(var m: memory_t);
begin
  Erase(m);
  m.tree_valid := true;
  m.root := Node(1, 20, 0, 0, 0, 6, 7, 0, 0, 0);
  m.bank[6] := Node(1, 10, 0, 0, 0, 0, 1, 0, 0, 0);
  m.bank[7] := Empty(2);
  ThreeEmptyLeaves(m);
end;

-- root -> level-1 slot 6 [10 20] over leaves 0, 1 and 2, all empty
procedure ThreeLeafTree(var m: memory_t);
begin
  Erase(m);
  m.tree_valid := true;
  m.root := Empty(6);
  m.bank[6] := Node(2, 10, 20, 0, 0, 0, 1, 2, 0, 0);
  ThreeEmptyLeaves(m);
end;

procedure Initial(var m: memory_t; s: scenario_t);
begin
  switch s
  case LEAF_INSERT, RESULT_UPDATE:
    Erase(m);
    m.tree_valid := true;
    m.root := Empty(6);
    m.bank[6] := Empty(0);
    m.bank[0] := Node(2, 3, 7, 0, 0, 0, 1, 2, 0, 0);
    m.result[0] := NO_ROUTE;
    m.result[1] := 3;
    m.result[2] := 7;
  case ASCENDING_SPLIT, DESCENDING_SPLIT, EVEN_SPLIT_NEW_LEAF, EVEN_SPLIT_OLD_LEAF,
       RELEASED_ENTRY_INSERT:
    FullLeafTree(m);
  case LEVEL1_EVEN_SPLIT:
    FullLevel1Tree(m);
    m.bank[2] := Node(4, 22, 24, 26, 28, 0, 1, 2, 3, 4);
    m.result[11] := 22;
    m.result[12] := 24;
    m.result[13] := 26;
    m.result[14] := 28;
  case LEVEL1_DESCENDING_SPLIT, LEVEL1_DESCENDING_REWRITE:
    FullLevel1Tree(m);
    m.bank[0] := Node(4, 2, 4, 6, 8, 0, 1, 2, 3, 4);
    m.result[1] := 2;
    m.result[2] := 4;
    m.result[3] := 6;
    m.result[4] := 8;
  case LEVEL1_ASCENDING_SPLIT:
    FullLevel1Tree(m);
    m.bank[4] := Node(4, 42, 44, 46, 48, 0, 1, 2, 3, 4);
    m.result[21] := 42;
    m.result[22] := 44;
    m.result[23] := 46;
    m.result[24] := 48;
  case FIRST_INSERT:
    Erase(m);

  -- level-1 slot 6 [10] over leaves 0 and 1
  case LEAF_ROTATION_RIGHT:
    TwoLeafTree(m);
    m.bank[0] := Node(2, 4, 8, 0, 0, 0, 1, 2, 0, 0);
    m.result[1] := 4;
    m.result[2] := 8;
    m.bank[1] := Node(1, 12, 0, 0, 0, 0, 1, 0, 0, 0);
    m.result[6] := 12;
  case LEAF_ROTATION_LEFT:
    TwoLeafTree(m);
    m.bank[0] := Node(1, 4, 0, 0, 0, 0, 1, 0, 0, 0);
    m.result[1] := 4;
    m.bank[1] := Node(2, 12, 14, 0, 0, 0, 1, 2, 0, 0);
    m.result[6] := 12;
    m.result[7] := 14;
  case INSERT_BY_ROTATION:
    TwoLeafTree(m);
    m.bank[0] := Node(1, 8, 0, 0, 0, 0, 1, 0, 0, 0);
    m.result[1] := 8;

  -- root [20] over level-1 slots 6 and 7, one leaf each
  case ROOT_ROTATION_RIGHT:
    TwoNodeTree(m);
    m.bank[0] := Node(2, 4, 8, 0, 0, 0, 1, 2, 0, 0);
    m.result[1] := 4;
    m.result[2] := 8;
  case ROOT_ROTATION_LEFT:
    TwoNodeTree(m);
    m.bank[0] := Node(1, 4, 0, 0, 0, 0, 1, 0, 0, 0);
    m.result[1] := 4;
    m.bank[1] := Node(1, 24, 0, 0, 0, 0, 1, 0, 0, 0);
    m.result[6] := 24;
  case SPILL_LEFT:
    TwoNodeTree(m);
    m.bank[1] := Node(2, 24, 28, 0, 0, 0, 1, 2, 0, 0);
    m.result[6] := 24;
    m.result[7] := 28;

  -- root -> level-1 slot 6 with no keys -> leaf 0 holding [4 8]
  case SPILL_RIGHT:
    Erase(m);
    m.tree_valid := true;
    m.root := Empty(6);
    m.bank[6] := Empty(0);
    m.bank[0] := Node(2, 4, 8, 0, 0, 0, 1, 2, 0, 0);
    m.result[0] := NO_ROUTE;
    m.result[1] := 4;
    m.result[2] := 8;

  -- root [20] over level-1 slot 6 [10] with leaves 0 and 1 and slot 7 with
  -- leaf 2
  case ROTATION_CHAIN_RIGHT:
    SplitLevel1Tree(m);
    m.bank[0] := Node(2, 4, 8, 0, 0, 0, 1, 2, 0, 0);
    m.result[1] := 4;
    m.result[2] := 8;
    m.bank[1] := Node(2, 12, 16, 0, 0, 0, 1, 2, 0, 0);
    m.result[6] := 12;
    m.result[7] := 16;

  -- level-1 slot 6 [10 20] over leaves 0, 1 and 2
  case ROTATION_CHAIN_LEFT:
    ThreeLeafTree(m);
    m.bank[1] := Node(1, 14, 0, 0, 0, 0, 1, 0, 0, 0);
    m.result[6] := 14;
    m.bank[2] := Node(1, 24, 0, 0, 0, 0, 1, 0, 0, 0);
    m.result[11] := 24;
  endswitch;
end;

-- message sequence of each insert

function MessageCount(s: scenario_t): 0..MESSAGES;
begin
  switch s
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
  case RELEASED_ENTRY_INSERT: return 8;
  case LEVEL1_DESCENDING_REWRITE: return 5;
  case LEAF_ROTATION_RIGHT, LEAF_ROTATION_LEFT, ROOT_ROTATION_RIGHT, ROOT_ROTATION_LEFT: return 4;
  case SPILL_RIGHT, SPILL_LEFT: return 4;
  case INSERT_BY_ROTATION: return 3;
  case ROTATION_CHAIN_RIGHT, ROTATION_CHAIN_LEFT: return 8;
  endswitch;
end;

-- order of a rotation's receiver, separator and giver writes (steps 1 to 3)
function RotationStep(i: index_t): index_t;
begin
  if FAULT = 3 & (i = 1 | i = 3) then
    return 4 - i;
  elsif FAULT = 4 & (i = 1 | i = 2) then
    return 3 - i;
  else
    return i;
  end;
end;

function Message(s: scenario_t; i: index_t): message_t;
var m: message_t;
begin
  undefine m;
  switch s

  -- insert 5 between 3 and 7
  case LEAF_INSERT:
    switch i
    case 0: m := ResultWrite(3, 5, PREPARE, 0);
    case 1: m := NodeWrite(0, Node(3, 3, 5, 7, 0, 0, 1, 3, 2, 0), COMMIT, PACING);
    endswitch;

  -- insert 9 above the full leaf
  case ASCENDING_SPLIT:
    switch i
    case 0: m := ResultWrite(5, 9, PREPARE, 0);
    case 1:
      if FAULT = 1 then
        m := NodeWrite(6, Node(1, 9, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
      else
        m := NodeWrite(1, Empty(0), PREPARE, PACING);
      end;
    case 2:
      if FAULT = 1 then
        m := NodeWrite(1, Empty(0), PREPARE, PACING);
      else
        m := NodeWrite(6, Node(1, 9, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
      end;
    endswitch;

  -- insert 1 below the full leaf, whose gap-0 entry then takes the result of 1
  case DESCENDING_SPLIT:
    switch i
    case 0: m := ResultWrite(5, NO_ROUTE, PREPARE, 0);
    case 1: m := NodeWrite(1, Empty(0), PREPARE, PACING);
    case 2: m := NodeWrite(6, Node(1, 1, 0, 0, 0, 1, 0, 0, 0, 0), COMMIT, PACING);
    case 3: m := ResultWrite(0, 1, COMMIT, DEPENDENT_GAP);
    endswitch;

  -- insert 7: 2 4 stay, 6 goes up, 7 8 move
  case EVEN_SPLIT_NEW_LEAF, RELEASED_ENTRY_INSERT:
    switch i
    case 0: m := ResultWrite(5, 6, PREPARE, 0);
    case 1: m := ResultWrite(6, 7, PREPARE, PACING);
    case 2: m := ResultWrite(7, 8, PREPARE, PACING);
    case 3: m := NodeWrite(1, Node(2, 7, 8, 0, 0, 0, 1, 2, 0, 0), PREPARE, PACING);
    case 4: m := NodeWrite(6, Node(1, 6, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    case 5: m := NodeWrite(0, Node(2, 2, 4, 0, 0, 0, 1, 2, 0, 0), COMMIT, PACING);
    -- then insert 5 into the old leaf, in entry 3 that the split released
    case 6: m := ResultWrite(3, 5, REUSE, PACING);
    case 7: m := NodeWrite(0, Node(3, 2, 4, 5, 0, 0, 1, 2, 3, 0), COMMIT, PACING);
    endswitch;

  -- insert 3: 2 3 stay, 4 goes up, 6 8 move, and 3 takes entry 2 released by 4
  case EVEN_SPLIT_OLD_LEAF:
    switch i
    case 0: m := ResultWrite(5, 4, PREPARE, 0);
    case 1: m := ResultWrite(6, 6, PREPARE, PACING);
    case 2: m := ResultWrite(7, 8, PREPARE, PACING);
    case 3: m := NodeWrite(1, Node(2, 6, 8, 0, 0, 0, 1, 2, 0, 0), PREPARE, PACING);
    case 4: m := NodeWrite(6, Node(1, 4, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    case 5: m := ResultWrite(2, 3, REUSE, DEPENDENT_GAP);
    case 6: m := NodeWrite(0, Node(2, 2, 3, 0, 0, 0, 1, 2, 0, 0), COMMIT, PACING);
    endswitch;

  -- insert 29 above leaf 2, then the full level-1 node splits evenly
  case LEVEL1_EVEN_SPLIT:
    switch i
    case 0: m := ResultWrite(25, 29, PREPARE, 0);
    case 1: m := NodeWrite(5, Empty(0), PREPARE, PACING);
    case 2: m := NodeWrite(7, Node(2, 30, 40, 0, 0, 5, 3, 4, 0, 0), PREPARE, PACING);
    case 3: m := RootWrite(Node(1, 29, 0, 0, 0, 6, 7, 0, 0, 0), PACING);
    case 4: m := NodeWrite(6, Node(2, 10, 20, 0, 0, 0, 1, 2, 0, 0), COMMIT, PACING);
    endswitch;

  -- insert 1 below leaf 0 and below the full level-1 node
  case LEVEL1_DESCENDING_SPLIT:
    switch i
    case 0: m := ResultWrite(25, NO_ROUTE, PREPARE, 0);
    case 1: m := NodeWrite(5, Empty(0), PREPARE, PACING);
    case 2: m := NodeWrite(7, Empty(5), PREPARE, PACING);
    case 3: m := RootWrite(Node(1, 1, 0, 0, 0, 7, 6, 0, 0, 0), PACING);
    case 4: m := ResultWrite(0, 1, COMMIT, DEPENDENT_GAP);
    endswitch;

  -- insert 9 above leaf 0 and below the full level-1 node, whose gap-0 child
  -- becomes the new leaf
  case LEVEL1_DESCENDING_REWRITE:
    switch i
    case 0: m := ResultWrite(25, 9, PREPARE, 0);
    case 1: m := NodeWrite(5, Empty(0), PREPARE, PACING);
    case 2: m := NodeWrite(7, Empty(0), PREPARE, PACING);
    case 3: m := RootWrite(Node(1, 9, 0, 0, 0, 7, 6, 0, 0, 0), PACING);
    case 4: m := NodeWrite(6, Node(4, 10, 20, 30, 40, 5, 1, 2, 3, 4), COMMIT, PACING);
    endswitch;

  -- insert 49 above leaf 4 and above the full level-1 node
  case LEVEL1_ASCENDING_SPLIT:
    switch i
    case 0: m := ResultWrite(25, 49, PREPARE, 0);
    case 1: m := NodeWrite(5, Empty(0), PREPARE, PACING);
    case 2: m := NodeWrite(7, Empty(5), PREPARE, PACING);
    case 3: m := RootWrite(Node(1, 49, 0, 0, 0, 6, 7, 0, 0, 0), PACING);
    endswitch;

  -- insert 5 into an empty tree over unwritten memories
  case FIRST_INSERT:
    switch i
    case 0: m := ResultWrite(0, NO_ROUTE, PREPARE, 0);
    case 1: m := ResultWrite(1, 5, PREPARE, PACING);
    case 2: m := NodeWrite(0, Node(1, 5, 0, 0, 0, 0, 1, 0, 0, 0), PREPARE, PACING);
    case 3: m := NodeWrite(6, Empty(0), PREPARE, PACING);
    case 4: m := RootWrite(Empty(6), PACING);
    endswitch;

  -- new result for the existing endpoint 3
  case RESULT_UPDATE:
    m := ResultWrite(1, 3 + REPLACED, COMMIT, 0);

  -- leaf 0 gives 8 to leaf 1 through 10 in slot 6, releasing entry 2
  case LEAF_ROTATION_RIGHT:
    switch RotationStep(i)
    case 0: m := ResultWrite(7, 8, PREPARE, 0);
    case 1: m := NodeWrite(1, Node(2, 10, 12, 0, 0, 2, 0, 1, 0, 0), COMMIT, PACING);
    case 2: m := NodeWrite(6, Node(1, 8, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    case 3: m := NodeWrite(0, Node(1, 4, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    endswitch;

  -- leaf 1 gives 12 to leaf 0 through 10 in slot 6, releasing entry 5
  case LEAF_ROTATION_LEFT:
    switch i
    case 0: m := ResultWrite(2, 10, PREPARE, 0);
    case 1: m := NodeWrite(0, Node(2, 4, 10, 0, 0, 0, 1, 2, 0, 0), COMMIT, PACING);
    case 2: m := NodeWrite(6, Node(1, 12, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    case 3: m := NodeWrite(1, Node(1, 14, 0, 0, 0, 1, 2, 0, 0, 0), COMMIT, PACING);
    endswitch;

  -- leaf 0 gives 8 to leaf 1 through the root key 20
  case ROOT_ROTATION_RIGHT:
    switch i
    case 0: m := ResultWrite(6, 8, PREPARE, 0);
    case 1: m := NodeWrite(1, Node(1, 20, 0, 0, 0, 1, 0, 0, 0, 0), COMMIT, PACING);
    case 2: m := RootWrite(Node(1, 8, 0, 0, 0, 6, 7, 0, 0, 0), PACING);
    case 3: m := NodeWrite(0, Node(1, 4, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    endswitch;

  -- leaf 1 gives 24 to leaf 0 through the root key 20
  case ROOT_ROTATION_LEFT:
    switch i
    case 0: m := ResultWrite(2, 20, PREPARE, 0);
    case 1: m := NodeWrite(0, Node(2, 4, 20, 0, 0, 0, 1, 2, 0, 0), COMMIT, PACING);
    case 2: m := RootWrite(Node(1, 24, 0, 0, 0, 6, 7, 0, 0, 0), PACING);
    case 3: m := NodeWrite(1, Empty(1), COMMIT, PACING);
    endswitch;

  -- leaf 0 gives 8 to the new leaf 1 on its right, and 8 goes into slot 6
  case SPILL_RIGHT:
    switch i
    case 0: m := ResultWrite(5, 8, PREPARE, 0);
    case 1: m := NodeWrite(1, Empty(0), PREPARE, PACING);
    case 2: m := NodeWrite(6, Node(1, 8, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    case 3: m := NodeWrite(0, Node(1, 4, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    endswitch;

  -- leaf 1 gives 24 to the new leaf 2 on its left, which takes a copy of
  -- the result of 20, and 24 goes into slot 7
  case SPILL_LEFT:
    switch i
    case 0: m := ResultWrite(10, 20, PREPARE, 0);
    case 1: m := NodeWrite(2, Empty(0), PREPARE, PACING);
    case 2: m := NodeWrite(7, Node(1, 24, 0, 0, 0, 2, 1, 0, 0, 0), COMMIT, PACING);
    case 3: m := NodeWrite(1, Node(1, 28, 0, 0, 0, 1, 2, 0, 0, 0), COMMIT, PACING);
    endswitch;

  -- insert 9 above every key of leaf 0: 10 moves into leaf 1 and 9 goes up
  case INSERT_BY_ROTATION:
    switch i
    case 0: m := ResultWrite(6, 9, PREPARE, 0);
    case 1: m := NodeWrite(1, Node(1, 10, 0, 0, 0, 1, 0, 0, 0, 0), COMMIT, PACING);
    case 2: m := NodeWrite(6, Node(1, 9, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    endswitch;

  -- leaf 1 gives 16 to leaf 2 through the root key 20, releasing entry 7,
  -- then leaf 0 gives 8 to leaf 1 into entry 7 through 10 in slot 6
  case ROTATION_CHAIN_RIGHT:
    switch i
    case 0: m := ResultWrite(11, 16, PREPARE, 0);
    case 1: m := NodeWrite(2, Node(1, 20, 0, 0, 0, 1, 0, 0, 0, 0), COMMIT, PACING);
    case 2: m := RootWrite(Node(1, 16, 0, 0, 0, 6, 7, 0, 0, 0), PACING);
    case 3: m := NodeWrite(1, Node(1, 12, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    case 4: m := ResultWrite(7, 8, REUSE, DEPENDENT_GAP);
    case 5: m := NodeWrite(1, Node(2, 10, 12, 0, 0, 2, 0, 1, 0, 0), COMMIT, PACING);
    case 6: m := NodeWrite(6, Node(1, 8, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    case 7: m := NodeWrite(0, Node(1, 4, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    endswitch;

  -- leaf 1 gives 14 to leaf 0, releasing entry 5, then leaf 2 gives 24 to
  -- leaf 1, whose entry 5 takes the result of 20
  case ROTATION_CHAIN_LEFT:
    switch i
    case 0: m := ResultWrite(1, 10, PREPARE, 0);
    case 1: m := NodeWrite(0, Node(1, 10, 0, 0, 0, 0, 1, 0, 0, 0), COMMIT, PACING);
    case 2: m := NodeWrite(6, Node(2, 14, 20, 0, 0, 0, 1, 2, 0, 0), COMMIT, PACING);
    case 3: m := NodeWrite(1, Empty(1), COMMIT, PACING);
    case 4: m := ResultWrite(5, 20, REUSE, DEPENDENT_GAP);
    case 5: m := NodeWrite(1, Node(1, 20, 0, 0, 0, 1, 0, 0, 0, 0), COMMIT, PACING);
    case 6: m := NodeWrite(6, Node(2, 14, 24, 0, 0, 0, 1, 2, 0, 0), COMMIT, PACING);
    case 7: m := NodeWrite(2, Empty(1), COMMIT, PACING);
    endswitch;
  endswitch;
  return m;
end;

function Spacing(s: scenario_t; i: index_t): 0..SATURATE;
var m: message_t;
begin
  m := Message(s, i);
  return m.gap;
end;

-- range table before and after

function OldEndpoint(s: scenario_t; k: key_t): boolean;
begin
  switch s
  case LEAF_INSERT, RESULT_UPDATE:
    return k = 3 | k = 7;
  case ASCENDING_SPLIT, DESCENDING_SPLIT, EVEN_SPLIT_NEW_LEAF, EVEN_SPLIT_OLD_LEAF,
       RELEASED_ENTRY_INSERT:
    return k = 2 | k = 4 | k = 6 | k = 8;
  case LEVEL1_EVEN_SPLIT:
    return k = 10 | k = 20 | k = 22 | k = 24 | k = 26 | k = 28 | k = 30 | k = 40;
  case LEVEL1_DESCENDING_SPLIT, LEVEL1_DESCENDING_REWRITE:
    return k = 2 | k = 4 | k = 6 | k = 8 | k = 10 | k = 20 | k = 30 | k = 40;
  case LEVEL1_ASCENDING_SPLIT:
    return k = 10 | k = 20 | k = 30 | k = 40 | k = 42 | k = 44 | k = 46 | k = 48;
  case FIRST_INSERT:
    return false;
  case LEAF_ROTATION_RIGHT:
    return k = 4 | k = 8 | k = 10 | k = 12;
  case LEAF_ROTATION_LEFT:
    return k = 4 | k = 10 | k = 12 | k = 14;
  case ROOT_ROTATION_RIGHT:
    return k = 4 | k = 8 | k = 20;
  case ROOT_ROTATION_LEFT:
    return k = 4 | k = 20 | k = 24;
  case SPILL_RIGHT:
    return k = 4 | k = 8;
  case SPILL_LEFT:
    return k = 20 | k = 24 | k = 28;
  case INSERT_BY_ROTATION:
    return k = 8 | k = 10;
  case ROTATION_CHAIN_RIGHT:
    return k = 4 | k = 8 | k = 10 | k = 12 | k = 16 | k = 20;
  case ROTATION_CHAIN_LEFT:
    return k = 10 | k = 14 | k = 20 | k = 24;
  endswitch;
end;

function NewEndpoint(s: scenario_t; k: key_t): boolean;
begin
  switch s
  case LEAF_INSERT: return k = 5;
  case ASCENDING_SPLIT: return k = 9;
  case DESCENDING_SPLIT: return k = 1;
  case EVEN_SPLIT_NEW_LEAF: return k = 7;
  case EVEN_SPLIT_OLD_LEAF: return k = 3;
  case LEVEL1_EVEN_SPLIT: return k = 29;
  case LEVEL1_DESCENDING_SPLIT: return k = 1;
  case LEVEL1_ASCENDING_SPLIT: return k = 49;
  case FIRST_INSERT: return k = 5;
  case RESULT_UPDATE: return false;
  case RELEASED_ENTRY_INSERT: return k = 7 | k = 5;
  case LEVEL1_DESCENDING_REWRITE: return k = 9;
  case INSERT_BY_ROTATION: return k = 9;
  else
    return false;
  endswitch;
end;

function Expected(s: scenario_t; x: key_t; after: boolean): value_t;
var k: key_t;
begin
  k := x;
  while true do
    if OldEndpoint(s, k) | (after & NewEndpoint(s, k)) then
      if after & s = RESULT_UPDATE & k = 3 then
        return k + REPLACED;
      end;
      return k;
    end;
    if k = 0 then
      return NO_ROUTE;
    end;
    k := k - 1;
  end;
end;

function Right(p: probe_t; v: value_t): boolean;
begin
  return v != JUNK & (v = expected[p].before | v = expected[p].after);
end;

-- keys looked up: 0 and every endpoint of either table, one for each interval

function Interval(s: scenario_t; k: key_t): boolean;
begin
  return k = 0 | OldEndpoint(s, k) | NewEndpoint(s, k);
end;

function RepresentativeCount(s: scenario_t): 0..REPRESENTATIVES;
var n: 0..REPRESENTATIVES;
begin
  n := 0;
  for k: key_t do
    if Interval(s, k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function Representative(s: scenario_t; i: 0..REPRESENTATIVES-1): key_t;
var n: 0..REPRESENTATIVES;
begin
  n := 0;
  for k: key_t do
    if Interval(s, k) then
      if n = i then
        return k;
      end;
      n := n + 1;
    end;
  end;
  error "no such representative key";
end;

-- walks of one key from a given level

function Descend(m: memory_t; x: key_t; level: level_t; address: address_t): value_t;
var l: level_t;
    a: address_t;
    n: node_t;
begin
  l := level;
  a := address;
  while true do
    switch l
    case AT_ROOT:
      if !m.tree_valid then
        return NO_ROUTE;
      end;
      a := m.root.pointer[Gap(m.root, x)];
      l := AT_LEVEL1;
    case AT_LEVEL1:
      n := m.bank[a];
      if n.junk then
        return JUNK;
      end;
      a := n.pointer[Gap(n, x)];
      l := AT_LEAF;
    case AT_LEAF:
      n := m.bank[a];
      if n.junk then
        return JUNK;
      end;
      a := BLOCK * a + n.pointer[Gap(n, x)];
      l := AT_ENTRY;
    case AT_ENTRY:
      return m.result[a];
    endswitch;
  end;
end;

function Reaches(m: memory_t; x: key_t; level: level_t; address: address_t; target: message_t): boolean;
var l: level_t;
    a: address_t;
    n: node_t;
begin
  l := level;
  a := address;
  while true do
    switch l
    case AT_ROOT:
      if !m.tree_valid then
        return false;
      end;
      if target.operation = ROOT_WRITE then
        return true;
      end;
      a := m.root.pointer[Gap(m.root, x)];
      l := AT_LEVEL1;
    case AT_LEVEL1, AT_LEAF:
      if target.operation = NODE_WRITE & target.address = a then
        return true;
      end;
      n := m.bank[a];
      if n.junk then
        return false;
      end;
      if l = AT_LEVEL1 then
        a := n.pointer[Gap(n, x)];
        l := AT_LEAF;
      else
        a := BLOCK * a + n.pointer[Gap(n, x)];
        l := AT_ENTRY;
      end;
    case AT_ENTRY:
      return target.operation = RESULT_WRITE & target.address = a;
    endswitch;
  end;
end;

-- ownership of the location a write lands on

procedure CheckOwnership(message: message_t);
var after: memory_t;
    p: probe_t;
    x: key_t;
begin
  after := memory;
  Apply(after, message);

  for a: stage_t do
    if pipeline[a].valid & a < 6 then
      if !pipeline[a].empty_root then
        p := pipeline[a].probe;
        x := expected[p].key;
        if message.kind != COMMIT then
          assert !Reaches(memory, x, pipeline[a].level, pipeline[a].address, message)
            "a prepared or released location is written while a lookup in flight can still read it";
        end;
        assert !Right(p, Descend(memory, x, pipeline[a].level, pipeline[a].address))
               | Right(p, Descend(after, x, pipeline[a].level, pipeline[a].address))
          "a write takes away the old value that a lookup in flight still needs";
      end;
    end;
  end;

  if message.kind != COMMIT then
    for i := 0 to REPRESENTATIVES-1 do
      if i < probes then
        assert !Reaches(memory, expected[i].key, AT_ROOT, 0, message)
          "a prepared or released location is written while the root reaches it";
      end;
    end;
  end;
end;

-- scenario tables agree with the range tables they stand for

procedure CheckScenario(s: scenario_t);
var before: memory_t;
    after: memory_t;
    message: message_t;
    live: boolean;
begin
  Initial(before, s);
  after := before;
  for i := 0 to MESSAGES-1 do
    if i < MessageCount(s) then
      Apply(after, Message(s, i));
    end;
  end;
  for x: key_t do
    assert Descend(before, x, AT_ROOT, 0) = Expected(s, x, false) "initial tree disagrees with the old table";
    assert Descend(after, x, AT_ROOT, 0) = Expected(s, x, true) "final tree disagrees with the new table";
  end;
  for i := 0 to MESSAGES-1 do
    if i < MessageCount(s) then
      message := Message(s, i);
      live := false;
      for x: key_t do
        if message.kind = PREPARE then
          assert !Reaches(before, x, AT_ROOT, 0, message) "a prepared location is live in the old tree";
        end;
        if message.kind = REUSE then
          live := live | Reaches(before, x, AT_ROOT, 0, message);
        end;
      end;
      assert message.kind != REUSE | live "a reused location is not live in the old tree";
    end;
  end;
end;

function Spaced(): boolean;
begin
  for a: stage_t do
    if a < LOOKUP_SPACING & pipeline[a].valid then
      return false;
    end;
  end;
  return true;
end;

ruleset s: scenario_t do
  startstate
  begin
    CheckScenario(s);
    scenario := s;
    if SCENARIO != 0 then
      scenario := SCENARIO;
    end;
    Initial(memory, scenario);
    probes := RepresentativeCount(scenario);
    for i: probe_t do
      undefine expected[i];
      if i < probes then
        expected[i].key := Representative(scenario, i);
        expected[i].before := Expected(scenario, expected[i].key, false);
        expected[i].after := Expected(scenario, expected[i].key, true);
      end;
    end;
    for a: stage_t do
      undefine pipeline[a];
      pipeline[a].valid := false;
    end;
    undefine hop;
    hop.valid := false;
    undefine holding;
    holding.valid := false;
    sent := 0;
    since := SATURATE;
  end;
end;

-- one core_clk cycle: lookup reads, then the pending write, then the new
-- message on the chain and a new lookup

ruleset start: 0..REPRESENTATIVES; send: boolean do
  rule "cycle"
    (start = 0 | (start <= probes & Spaced()))
    & (!send | (sent < MessageCount(scenario) & since >= Spacing(scenario, sent)))
  ==>
  var bank_read: boolean;
      result_read: boolean;
      busy: boolean;
      applied: boolean;
      candidate: register_t;
      message: message_t;
      n: node_t;
      v: value_t;
      last: memory_t;
  begin

    -- lookup stages
    bank_read := false;
    result_read := false;
    for a: stage_t do
      if pipeline[a].valid then
        alias l: pipeline[a] do
          if a = 1 then
            if memory.tree_valid then
              l.empty_root := false;
              l.address := memory.root.pointer[Gap(memory.root, expected[l.probe].key)];
              l.level := AT_LEVEL1;
            else
              l.empty_root := true;
            end;
          elsif (a = 2 | a = 4) & !l.empty_root then
            assert !bank_read "two node-bank reads in one cycle";
            bank_read := true;
            n := memory.bank[l.address];
            assert !n.junk "a lookup reads a node slot that was never written";
            if a = 2 then
              l.address := n.pointer[Gap(n, expected[l.probe].key)];
              l.level := AT_LEAF;
            else
              l.address := BLOCK * l.address + n.pointer[Gap(n, expected[l.probe].key)];
              l.level := AT_ENTRY;
            end;
          elsif a = 6 then
            if l.empty_root then
              v := NO_ROUTE;
            else
              result_read := true;
              v := memory.result[l.address];
            end;
            assert v != JUNK "a lookup reads a result entry that was never written";
            assert Right(l.probe, v) "a lookup returns neither the old nor the new result";
          end;
        end;
      end;
    end;

    -- read pattern that bounds the wait of a write
    assert !((pipeline[2].valid | pipeline[4].valid) & (pipeline[3].valid | pipeline[5].valid)
             & (pipeline[4].valid | pipeline[6].valid))
      "node bank busy three cycles in a row";
    assert !(pipeline[5].valid & pipeline[6].valid) "result table busy two cycles in a row";

    -- pending write, strictly in arrival order
    applied := false;
    if holding.valid then
      candidate := holding;
    else
      candidate := hop;
      if hop.valid then
        candidate.wait := 0;
      end;
    end;
    if candidate.valid then
      message := Message(scenario, candidate.index);
      if message.operation = RESULT_WRITE then
        busy := result_read;
      else
        busy := bank_read;
      end;
      if FAULT = 2 then
        busy := false;
      end;
      if !busy then
        if message.operation = RESULT_WRITE then
          assert !result_read "a result-table macro sees a read and a write in one cycle";
        else
          assert !bank_read "a node-bank macro sees a read and a write in one cycle";
        end;
        if OWNERSHIP then
          CheckOwnership(message);
        end;
        Apply(memory, message);
        applied := true;
        if candidate.index = MessageCount(scenario) - 1 then
          Initial(last, scenario);
          for i := 0 to MESSAGES-1 do
            if i < MessageCount(scenario) then
              Apply(last, Message(scenario, i));
            end;
          end;
          assert memory = last "memories differ from the new tree after the last write";
        end;
      end;
    end;

    -- hop and holding registers
    if holding.valid then
      if applied then
        if hop.valid then
          holding.index := hop.index;
          holding.wait := 1;
        else
          undefine holding;
          holding.valid := false;
        end;
      else
        assert !hop.valid "holding register overflow";
        assert holding.wait < 2 "a write waits more than two cycles";
        holding.wait := holding.wait + 1;
      end;
    elsif hop.valid & !applied then
      holding.valid := true;
      holding.index := hop.index;
      holding.wait := 1;
    end;

    -- top sends the next message
    if send then
      hop.valid := true;
      hop.index := sent;
      sent := sent + 1;
      since := 1;
    else
      undefine hop;
      hop.valid := false;
      if since < SATURATE then
        since := since + 1;
      end;
    end;

    -- pipeline advances
    for a := 6 to 2 by -1 do
      pipeline[a] := pipeline[a-1];
    end;
    undefine pipeline[1];
    pipeline[1].valid := false;
    if start > 0 then
      pipeline[1].valid := true;
      pipeline[1].probe := start - 1;
    end;
  end;
end;

liveness "the insert completes" sent = MessageCount(scenario) & !hop.valid & !holding.valid;
