const
  ROWS: 2;
  MAX_ERRORS: 2;
  MAX_WINDOW_ERRORS: 2;
  FIRST_ERRORS: 2;
  BCH_LATENCY: 1;
  RESULT_DEPTH: 2;
  MASK_DEPTH: 2;
  PERIOD_STARTS: true;
  PROVE_PROGRESS: false;

  MARK_STEP_WORDS: true;
  MARK_SAME_CYCLE: true;
  MARK_DROPPED_WORDS: true;
  WAIT_FOR_TRANSFER_END: true;
  WAIT_FOR_WRITE: true;
  WAIT_SAME_WORD: true;
  MERGE_ROWS: true;
  JOIN_CHECKS_START: true;
  DROP_AT_BOUNDARY: true;
  DROP_FLIPS_AT_BOUNDARY: true;

-- ages and syndrome codes as in the message model; slot 0 holds group n-2,
-- slot 1 holds group n-1 and, until the boundary ends, group n-3
type
  Row: 0..ROWS-1;
  Position: 0..2*ROWS-1;
  Bits: 0..3;
  Syndrome: 0..15;
  GroupAge: 0..3;
  BlockAge: 1..4;
  Slot: 0..1;
  Stage: 1..3;
  TagStage: 1..BCH_LATENCY+2;
  Phase: enum { BOUNDARY, TRANSFER, COLUMN_PASS, DECODE };
  Owner: enum { NOBODY, BANK, MOVING, SRAM };
  Route: enum { DROP, TO_SRAM, TO_BANK, WAIT };

  Tag: record
    stage: TagStage;
    group: GroupAge;
    word: Row;
    syndrome: Syndrome;
    stale: boolean;
  end;

  Update: record
    valid: boolean;
    group: GroupAge;
    word: Row;
    delta: Syndrome;
  end;

  Modify: record
    valid: boolean;
    group: GroupAge;
    word: Row;
    delta: Syndrome;
    data: Syndrome;
  end;

  Flip: record
    valid: boolean;
    block: BlockAge;
    row: Row;
    column: Row;
  end;

  RowMask: record
    block: BlockAge;
    row: Row;
    mask: Bits;
  end;

  RowModify: record
    valid: boolean;
    block: BlockAge;
    row: Row;
    mask: Bits;
    data: Bits;
  end;

  Step: record
    busy: boolean;
    group: GroupAge;
    word: Row;
    syndrome: Syndrome;
    self: boolean;
    left: Syndrome;
    dropping: boolean;
  end;

  Target: record
    group: 0..4;
    word: Row;
    delta: Syndrome;
  end;

  Slice: record
    phase: Phase;
    truth: array [BlockAge] of array [Row] of Bits;
    hard: array [BlockAge] of array [Row] of Bits;
    sram: array [Slot] of array [Row] of Syndrome;
    bank: array [Row] of Syndrome;
    tags: array [0..1] of record
      count: 0..RESULT_DEPTH;
      entry: array [0..RESULT_DEPTH-1] of Tag;
    end;
    step: Step;
    queue: array [Slot] of Update;
    modify: array [Slot] of array [Stage] of Modify;
    bank_update: Update;
    taken: 0..ROWS;
    written: 0..ROWS;
    transfer: record
      valid: boolean;
      word: Row;
      data: Syndrome;
    end;
    flip: Flip;
    masks: record
      count: 0..MASK_DEPTH;
      entry: array [0..MASK_DEPTH-1] of RowMask;
    end;
    row_modify: array [Stage] of RowModify;
  end;

var
  reg: Slice;

-- bit arithmetic

function bit(value: Syndrome; index: Position): 0..1;
begin
  return (value >> index) % 2;
end;

function popcount(value: Syndrome): 0..4;
var total: 0..4;
begin
  total := 0;
  for p: Position do
    total := total + bit(value, p);
  end;
  return total;
end;

function lowest(value: Syndrome): Position;
begin
  for p: Position do
    if bit(value, p) = 1 then
      return p;
    end;
  end;
  error "no position left";
end;

function slot_of(group: GroupAge): Slot;
begin
  return group % 2;
end;

-- syndromes from the true hard decisions

function column_part(var x: Slice; group: GroupAge; word: Row): Syndrome;
var value: Syndrome;
begin
  value := 0;
  for j: Row do
    value := value + (bit(x.truth[group + 1][j], word) << j);
  end;
  return value;
end;

function full_syndrome(var x: Slice; group: GroupAge; word: Row): Syndrome;
begin
  return column_part(x, group, word) + (x.truth[group][word] << ROWS);
end;

function window_errors(var x: Slice): 0..16;
var total: 0..16;
begin
  total := 0;
  for b: 1..2 do
    for row: Row do
      total := total + popcount(x.truth[b][row]);
    end;
  end;
  return total;
end;

-- where each word lives

function owner(var x: Slice; group: GroupAge; word: Row): Owner;
begin
  switch group
  case 0:
    if x.phase = DECODE then
      return BANK;
    end;
    return NOBODY;
  case 1:
    if x.phase = BOUNDARY then
      return BANK;
    end;
    if word < x.written then
      return SRAM;
    end;
    if word < x.taken then
      return MOVING;
    end;
    return BANK;
  case 2:
    return SRAM;
  else
    if x.phase = BOUNDARY then
      return SRAM;
    end;
    return NOBODY;
  end;
end;

function active(var x: Slice; group: GroupAge): boolean;
begin
  if group = 2 then
    return x.phase != BOUNDARY;
  end;
  if group = 1 then
    return x.phase = DECODE;
  end;
  return false;
end;

-- update rules

function crossing(group: GroupAge; word: Row; p: Position): Target;
var target: Target;
begin
  if p >= ROWS then
    target.group := group - 1;
    target.word := p - ROWS;
    target.delta := 1 << word;
  else
    target.group := group + 1;
    target.word := p;
    target.delta := 1 << (ROWS + word);
  end;
  return target;
end;

function flip_of(group: GroupAge; word: Row; p: Position): Flip;
var flip: Flip;
begin
  flip.valid := true;
  if p >= ROWS then
    flip.block := group;
    flip.row := word;
    flip.column := p - ROWS;
  else
    flip.block := group + 1;
    flip.row := p;
    flip.column := word;
  end;
  return flip;
end;

function route(var x: Slice; target: Target): Route;
begin
  if target.group >= 3 then
    return DROP;
  end;
  if target.group = 2 then
    return TO_SRAM;
  end;
  if target.group = 0 then
    assert x.phase = DECODE "update for the group under construction before it exists";
    return TO_BANK;
  end;
  switch x.phase
  case BOUNDARY:
    return TO_BANK;
  case TRANSFER:
    -- an update released per written word would take the port from the
    -- words still to be written, so every update waits for the last write
    if WAIT_FOR_TRANSFER_END then
      return WAIT;
    end;
    if WAIT_FOR_WRITE & target.word < x.written then
      return TO_SRAM;
    end;
    if !WAIT_FOR_WRITE & target.word < x.taken then
      return TO_SRAM;
    end;
    return WAIT;
  else
    return TO_SRAM;
  end;
end;

-- words and rows with work not yet written

function step_touches(var x: Slice; group: GroupAge; word: Row): boolean;
var target: Target;
begin
  if !x.step.busy then
    return false;
  end;
  if x.step.self & x.step.group = group & x.step.word = word then
    return true;
  end;
  for p: Position do
    if bit(x.step.left, p) = 1 then
      target := crossing(x.step.group, x.step.word, p);
      if target.group = group & target.word = word then
        return true;
      end;
    end;
  end;
  return false;
end;

function result_touches(var x: Slice; result: Tag; group: GroupAge; word: Row): boolean;
var target: Target;
begin
  if result.group = group & result.word = word then
    return true;
  end;
  for p: Position do
    if bit(result.syndrome, p) = 1 then
      target := crossing(result.group, result.word, p);
      if target.group = group & target.word = word
         & (route(x, target) != DROP | MARK_DROPPED_WORDS) then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_modify(var x: Slice; slot: Slot; group: GroupAge; word: Row): boolean;
begin
  for stage: Stage do
    if x.modify[slot][stage].valid & x.modify[slot][stage].group = group
       & x.modify[slot][stage].word = word then
      return true;
    end;
  end;
  return false;
end;

function issue_stale(var x: Slice; group: GroupAge; word: Row): boolean;
var slot: Slot;
begin
  slot := slot_of(group);
  if x.queue[slot].valid & x.queue[slot].group = group & x.queue[slot].word = word then
    return true;
  end;
  if in_modify(x, slot, group, word) then
    return true;
  end;
  return MARK_STEP_WORDS & step_touches(x, group, word);
end;

function pending_delta(var x: Slice; group: GroupAge; word: Row): Syndrome;
var value: Syndrome;
var target: Target;
var slot: Slot;
begin
  value := 0;
  slot := slot_of(group);
  if x.step.busy then
    if x.step.self & x.step.group = group & x.step.word = word then
      value := value ^ x.step.syndrome;
    end;
    for p: Position do
      if bit(x.step.left, p) = 1 & !x.step.dropping then
        target := crossing(x.step.group, x.step.word, p);
        if target.group = group & target.word = word then
          value := value ^ target.delta;
        end;
      end;
    end;
  end;
  if x.queue[slot].valid & x.queue[slot].group = group & x.queue[slot].word = word then
    value := value ^ x.queue[slot].delta;
  end;
  for stage: Stage do
    if x.modify[slot][stage].valid & x.modify[slot][stage].group = group
       & x.modify[slot][stage].word = word then
      value := value ^ x.modify[slot][stage].delta;
    end;
  end;
  if x.bank_update.valid & x.bank_update.group = group & x.bank_update.word = word then
    value := value ^ x.bank_update.delta;
  end;
  return value;
end;

function pending_flips(var x: Slice; block: BlockAge; row: Row): Bits;
var value: Bits;
var flip: Flip;
begin
  value := 0;
  if x.step.busy then
    for p: Position do
      if bit(x.step.left, p) = 1 then
        flip := flip_of(x.step.group, x.step.word, p);
        if flip.block = block & flip.row = row then
          value := value ^ (1 << flip.column);
        end;
      end;
    end;
  end;
  if x.flip.valid & x.flip.block = block & x.flip.row = row then
    value := value ^ (1 << x.flip.column);
  end;
  for i: 0..MASK_DEPTH-1 do
    if i < x.masks.count & x.masks.entry[i].block = block & x.masks.entry[i].row = row then
      value := value ^ x.masks.entry[i].mask;
    end;
  end;
  for stage: Stage do
    if x.row_modify[stage].valid & x.row_modify[stage].block = block & x.row_modify[stage].row = row then
      value := value ^ x.row_modify[stage].mask;
    end;
  end;
  return value;
end;

function block_settled(var x: Slice; block: BlockAge): boolean;
begin
  for row: Row do
    if pending_flips(x, block, row) != 0 then
      return false;
    end;
  end;
  return true;
end;

function synstore_idle(var x: Slice): boolean;
begin
  for slot: Slot do
    if x.queue[slot].valid then
      return false;
    end;
    for stage: Stage do
      if x.modify[slot][stage].valid then
        return false;
      end;
    end;
  end;
  return x.tags[0].count = 0 & x.tags[1].count = 0 & !x.step.busy
       & !x.bank_update.valid & !x.flip.valid;
end;

function drain_idle(var x: Slice): boolean;
begin
  for stage: Stage do
    if x.row_modify[stage].valid then
      return false;
    end;
  end;
  return x.masks.count = 0;
end;

function retired_work(var x: Slice): boolean;
begin
  for d: 0..1 do
    for i: 0..RESULT_DEPTH-1 do
      if i < x.tags[d].count & x.tags[d].entry[i].group = 3 then
        return true;
      end;
    end;
  end;
  if x.step.busy & x.step.group = 3 then
    return true;
  end;
  for stage: Stage do
    if x.modify[1][stage].valid & x.modify[1][stage].group = 3 then
      return true;
    end;
  end;
  return x.queue[1].valid & x.queue[1].group = 3;
end;

-- decoder side

function can_read(var x: Slice; d: 0..1; word: Row): boolean;
var group: GroupAge;
begin
  group := 2 - d;
  return active(x, group) & x.tags[d].count < RESULT_DEPTH & owner(x, group, word) = SRAM
       & x.sram[slot_of(group)][word] != 0;
end;

function result_ready(var x: Slice; d: 0..1): boolean;
begin
  return x.tags[d].count > 0 & x.tags[d].entry[0].stage = BCH_LATENCY + 2;
end;

-- one clock cycle

procedure start_step(var x: Slice; result: Tag; dropping: boolean);
var flip: Flip;
begin
  for q: Position do
    if bit(result.syndrome, q) = 1 then
      flip := flip_of(result.group, result.word, q);
      assert bit(x.truth[flip.block][flip.row], flip.column) = 1 "a correct bit is flipped";
      x.truth[flip.block][flip.row] := x.truth[flip.block][flip.row] ^ (1 << flip.column);
    end;
  end;
  x.step.busy := true;
  x.step.group := result.group;
  x.step.word := result.word;
  x.step.syndrome := result.syndrome;
  x.step.self := !dropping;
  x.step.left := result.syndrome;
  x.step.dropping := dropping;
end;

procedure push_update(var x: Update; target: Target);
begin
  x.valid := true;
  x.group := target.group;
  x.word := target.word;
  x.delta := target.delta;
end;

ruleset read0: 0..ROWS; read1: 0..ROWS; pick: 0..1; move: 0..1 do
  rule "cycle"
    (read0 = ROWS | can_read(reg, 0, read0)) & (read1 = ROWS | can_read(reg, 1, read1))
    & (pick = 0 | (result_ready(reg, 0) & result_ready(reg, 1) & !reg.step.busy))
    & (move = 1 | (reg.phase = TRANSFER & reg.taken < ROWS & !reg.transfer.valid))
  ==>
  var now: Slice;
  var accepted: boolean;
  var applied: boolean;
  var chosen: 0..1;
  var result: Tag;
  var read: array [Slot] of 0..ROWS;
  var accesses: 0..4;
  var starting: Modify;
  var popped: array [Slot] of boolean;
  var bank_popped: boolean;
  var flip_taken: boolean;
  var target: Target;
  var self_target: Target;
  var flip: Flip;
  var p: Position;
  var emit: boolean;
  var course: Route;
  var hard_used: array [BlockAge] of boolean;
  var row_start: RowModify;
  var waits: boolean;
  var found: -1..MASK_DEPTH-1;
  var issued: array [Slot] of boolean;
  var fresh: array [Slot] of Tag;
  var kept: 0..RESULT_DEPTH;
  begin
    now := reg;
    read[0] := read0;
    read[1] := read1;

    -- sequencer choice
    accepted := false;
    undefine chosen;
    undefine result;
    if !now.step.busy & (result_ready(now, 0) | result_ready(now, 1)) then
      accepted := true;
      if result_ready(now, 0) & result_ready(now, 1) then
        chosen := pick;
      elsif result_ready(now, 0) then
        chosen := 0;
      else
        chosen := 1;
      end;
      result := now.tags[chosen].entry[0];
    end;
    applied := accepted & !(now.phase = BOUNDARY & DROP_AT_BOUNDARY);

    -- syndrome SRAM ports in priority order
    for slot: Slot do
      accesses := 0;
      popped[slot] := false;
      issued[slot] := false;
      undefine fresh[slot];
      undefine starting;
      starting.valid := false;

      if now.modify[slot][3].valid then
        assert owner(now, now.modify[slot][3].group, now.modify[slot][3].word) = SRAM
          & slot_of(now.modify[slot][3].group) = slot "update written to a word that the SRAM does not hold";
        reg.sram[slot][now.modify[slot][3].word] := now.modify[slot][3].data ^ now.modify[slot][3].delta;
        accesses := accesses + 1;
      end;

      if now.queue[slot].valid & accesses = 0 then
        if WAIT_SAME_WORD & in_modify(now, slot, now.queue[slot].group, now.queue[slot].word) then
          cover "update waits for one to the same word" true;
        else
          assert !in_modify(now, slot, now.queue[slot].group, now.queue[slot].word)
            "two updates to one word overlap";
          assert owner(now, now.queue[slot].group, now.queue[slot].word) = SRAM
            & slot_of(now.queue[slot].group) = slot "update reads a word that the SRAM does not hold";
          starting.valid := true;
          starting.group := now.queue[slot].group;
          starting.word := now.queue[slot].word;
          starting.delta := now.queue[slot].delta;
          starting.data := now.sram[slot][now.queue[slot].word];
          undefine reg.queue[slot];
          reg.queue[slot].valid := false;
          popped[slot] := true;
          accesses := accesses + 1;
        end;
      end;

      if slot = slot_of(1) & now.transfer.valid then
        assert accesses = 0 "transfer write waits behind an update";
        assert owner(now, 1, now.transfer.word) = MOVING "transfer writes a word it does not hold";
        assert !retired_work(now) "transfer overwrites the retired group with work in flight";
        reg.sram[slot][now.transfer.word] := now.transfer.data;
        reg.written := now.written + 1;
        undefine reg.transfer;
        reg.transfer.valid := false;
        accesses := accesses + 1;
      end;

      if read[slot] < ROWS then
        if accesses = 0 then
          issued[slot] := true;
          fresh[slot].stage := 1;
          fresh[slot].group := 2 - slot;
          fresh[slot].word := read[slot];
          fresh[slot].syndrome := now.sram[slot][read[slot]];
          fresh[slot].stale := issue_stale(now, 2 - slot, read[slot])
            | (MARK_SAME_CYCLE & applied & result_touches(now, result, 2 - slot, read[slot]));
          accesses := accesses + 1;
        else
          cover "decoder read loses the port" true;
        end;
      end;

      assert accesses <= 1 "two accesses to one syndrome SRAM in a cycle";

      reg.modify[slot][3] := now.modify[slot][2];
      reg.modify[slot][2] := now.modify[slot][1];
      reg.modify[slot][1] := starting;
    end;

    -- bank
    bank_popped := false;
    if now.bank_update.valid & (now.phase = BOUNDARY | now.phase = DECODE) then
      assert owner(now, now.bank_update.group, now.bank_update.word) = BANK
        "update reaches a bank entry of another group";
      reg.bank[now.bank_update.word] := now.bank[now.bank_update.word] ^ now.bank_update.delta;
      undefine reg.bank_update;
      reg.bank_update.valid := false;
      bank_popped := true;
    end;

    -- drain row write, row read, flip
    for b: BlockAge do
      hard_used[b] := false;
    end;
    if now.row_modify[3].valid then
      assert now.row_modify[3].block <= 3 | now.phase = BOUNDARY "row write to the draining block after its output started";
      reg.hard[now.row_modify[3].block][now.row_modify[3].row] := now.row_modify[3].data ^ now.row_modify[3].mask;
      hard_used[now.row_modify[3].block] := true;
    end;

    undefine row_start;
    row_start.valid := false;
    if now.masks.count > 0 then
      if !hard_used[now.masks.entry[0].block] then
        row_start.valid := true;
        row_start.block := now.masks.entry[0].block;
        row_start.row := now.masks.entry[0].row;
        row_start.mask := now.masks.entry[0].mask;
        row_start.data := now.hard[row_start.block][row_start.row];
        assert row_start.block != 1 | now.phase = BOUNDARY | now.phase = DECODE "row read meets a builder pass";
        for i: 0..MASK_DEPTH-1 do
          if i + 1 < now.masks.count then
            reg.masks.entry[i] := now.masks.entry[i + 1];
          end;
        end;
        reg.masks.count := now.masks.count - 1;
        undefine reg.masks.entry[reg.masks.count];
      else
        cover "row read waits behind a row write" true;
      end;
    end;

    flip_taken := false;
    if now.flip.valid then
      found := -1;
      for i: 0..MASK_DEPTH-1 do
        if i < now.masks.count & now.masks.entry[i].block = now.flip.block & now.masks.entry[i].row = now.flip.row then
          found := i;
        end;
      end;
      waits := false;
      for stage: Stage do
        if now.row_modify[stage].valid & now.row_modify[stage].block = now.flip.block
           & now.row_modify[stage].row = now.flip.row then
          waits := true;
        end;
      end;

      if !MERGE_ROWS then
        if reg.masks.count < MASK_DEPTH then
          reg.masks.entry[reg.masks.count].block := now.flip.block;
          reg.masks.entry[reg.masks.count].row := now.flip.row;
          reg.masks.entry[reg.masks.count].mask := 1 << now.flip.column;
          reg.masks.count := reg.masks.count + 1;
          flip_taken := true;
        end;
      elsif found = 0 & row_start.valid then
        if JOIN_CHECKS_START then
          cover "flip waits for a row read in the same cycle" true;
        else
          -- the join lands in an entry that has just moved into the pipeline
          flip_taken := true;
        end;
      elsif found >= 0 then
        if row_start.valid then
          found := found - 1;
        end;
        reg.masks.entry[found].mask := reg.masks.entry[found].mask ^ (1 << now.flip.column);
        flip_taken := true;
      elsif waits then
        cover "flip waits for a row write" true;
      elsif reg.masks.count < MASK_DEPTH then
        reg.masks.entry[reg.masks.count].block := now.flip.block;
        reg.masks.entry[reg.masks.count].row := now.flip.row;
        reg.masks.entry[reg.masks.count].mask := 1 << now.flip.column;
        reg.masks.count := reg.masks.count + 1;
        flip_taken := true;
      end;
      if flip_taken then
        undefine reg.flip;
        reg.flip.valid := false;
      end;
    end;

    reg.row_modify[3] := now.row_modify[2];
    reg.row_modify[2] := now.row_modify[1];
    reg.row_modify[1] := row_start;

    -- sequencer work cycle
    if now.step.busy then
      emit := !now.flip.valid | flip_taken;
      self_target.group := now.step.group;
      self_target.word := now.step.word;
      self_target.delta := now.step.syndrome;
      if now.step.self & now.queue[slot_of(self_target.group)].valid & !popped[slot_of(self_target.group)] then
        emit := false;
      end;
      p := lowest(now.step.left);
      target := crossing(now.step.group, now.step.word, p);
      course := route(now, target);
      if now.step.dropping then
        course := DROP;
      end;
      switch course
      case TO_SRAM:
        if now.queue[slot_of(target.group)].valid & !popped[slot_of(target.group)] then
          emit := false;
        end;
      case TO_BANK:
        if now.bank_update.valid & !bank_popped then
          emit := false;
        end;
      case WAIT:
        emit := false;
      else
      end;

      if emit then
        if now.step.self then
          push_update(reg.queue[slot_of(self_target.group)], self_target);
          reg.step.self := false;
        end;
        switch course
        case TO_SRAM:
          push_update(reg.queue[slot_of(target.group)], target);
        case TO_BANK:
          push_update(reg.bank_update, target);
        else
          cover "crossing update dropped" true;
        end;
        flip := flip_of(now.step.group, now.step.word, p);
        assert flip.block <= 3 | now.phase = BOUNDARY "flip for the draining block after its output started";
        reg.flip := flip;
        reg.step.left := now.step.left ^ (1 << p);
        if reg.step.left = 0 then
          undefine reg.step;
          reg.step.busy := false;
        end;
      end;
    end;

    -- result tags, oldest first
    for d: 0..1 do
      undefine reg.tags[d];
      kept := 0;
      for i: 0..RESULT_DEPTH-1 do
        if i < now.tags[d].count & !(accepted & chosen = d & i = 0) then
          reg.tags[d].entry[kept] := now.tags[d].entry[i];
          if now.tags[d].entry[i].stage < BCH_LATENCY + 2 then
            reg.tags[d].entry[kept].stage := now.tags[d].entry[i].stage + 1;
          end;
          if applied & result_touches(now, result, now.tags[d].entry[i].group, now.tags[d].entry[i].word) then
            reg.tags[d].entry[kept].stale := true;
          end;
          kept := kept + 1;
        end;
      end;
      if issued[d] then
        reg.tags[d].entry[kept] := fresh[d];
        kept := kept + 1;
      end;
      reg.tags[d].count := kept;
    end;

    -- sequencer takes the result
    if accepted then
      assert result.group <= 2 | now.phase = BOUNDARY "result of the retired group after the boundary";
      if result.stale then
        cover "stale result dropped" true;
      elsif !applied then
        if !DROP_FLIPS_AT_BOUNDARY & popcount(result.syndrome) <= 3 then
          -- the drop done by routing every update to DROP, with the flips still made
          start_step(reg, result, true);
        end;
      elsif popcount(result.syndrome) <= 3 then
        assert result.syndrome = full_syndrome(now, result.group, result.word)
          "result applied on a syndrome that has changed since its read";
        start_step(reg, result, false);
      end;
    end;
    cover "result dropped at the boundary"
      !PERIOD_STARTS | (accepted & !applied & !result.stale & popcount(result.syndrome) <= 3);

    -- builder passes
    if now.phase = TRANSFER & now.taken < ROWS & !now.transfer.valid & move = 1 then
      assert block_settled(now, 1) "transfer reads a row with a flip outstanding";
      reg.transfer.valid := true;
      reg.transfer.word := now.taken;
      reg.transfer.data := now.bank[now.taken] ^ (now.hard[1][now.taken] << ROWS);
      reg.bank[now.taken] := 0;
      reg.taken := now.taken + 1;
    end;
    if now.phase = TRANSFER & now.taken = ROWS & (now.written = ROWS | !WAIT_FOR_WRITE) then
      reg.phase := COLUMN_PASS;
    end;
    if now.phase = COLUMN_PASS then
      assert block_settled(now, 1) "column pass reads a row with a flip outstanding";
      for c: Row do
        for j: Row do
          reg.bank[c] := reg.bank[c] ^ (bit(now.hard[1][j], c) << j);
        end;
      end;
      reg.phase := DECODE;
    end;

    -- window control
    if now.phase = BOUNDARY & synstore_idle(now) & drain_idle(now) then
      undefine reg.sram[slot_of(3)];
      undefine reg.truth[4];
      undefine reg.hard[4];
      reg.phase := TRANSFER;
    end;
  end;
end;

-- period start, between two cycles

procedure age_slice(var x: Slice);
var old: Slice;
begin
  old := x;
  for d: 0..1 do
    for i: 0..RESULT_DEPTH-1 do
      if i < old.tags[d].count then
        x.tags[d].entry[i].group := old.tags[d].entry[i].group + 1;
      end;
    end;
  end;
  if old.step.busy then
    x.step.group := old.step.group + 1;
  end;
  for slot: Slot do
    x.queue[slot] := old.queue[1 - slot];
    if x.queue[slot].valid then
      x.queue[slot].group := x.queue[slot].group + 1;
    end;
    x.modify[slot] := old.modify[1 - slot];
    for stage: Stage do
      if x.modify[slot][stage].valid then
        x.modify[slot][stage].group := x.modify[slot][stage].group + 1;
      end;
    end;
    x.sram[slot] := old.sram[1 - slot];
  end;
  if old.bank_update.valid then
    x.bank_update.group := old.bank_update.group + 1;
  end;
  if old.flip.valid then
    x.flip.block := old.flip.block + 1;
  end;
  for i: 0..MASK_DEPTH-1 do
    if i < old.masks.count then
      x.masks.entry[i].block := old.masks.entry[i].block + 1;
    end;
  end;
  for stage: Stage do
    if old.row_modify[stage].valid then
      x.row_modify[stage].block := old.row_modify[stage].block + 1;
    end;
  end;
  for b := 4 to 2 by -1 do
    x.truth[b] := old.truth[b - 1];
    x.hard[b] := old.hard[b - 1];
  end;
end;

ruleset pattern: 0..15 do
  rule "period start"
    PERIOD_STARTS & reg.phase = DECODE & popcount(pattern) <= MAX_ERRORS
    & window_errors(reg) + popcount(pattern) <= MAX_WINDOW_ERRORS
  ==>
  begin
    assert !reg.transfer.valid "transfer word left at period start";
    age_slice(reg);
    reg.truth[1][0] := pattern % 4;
    reg.truth[1][1] := pattern / 4;
    reg.hard[1] := reg.truth[1];
    reg.phase := BOUNDARY;
    reg.taken := 0;
    reg.written := 0;
  end;
end;

-- steady state: every group formed, nothing in flight

ruleset first: 0..15; second: 0..15; third: 0..15 do
  startstate "steady period"
  begin
    assume popcount(first) + popcount(second) + popcount(third) <= FIRST_ERRORS;
    undefine reg;
    reg.phase := DECODE;
    reg.truth[1][0] := first % 4;
    reg.truth[1][1] := first / 4;
    reg.truth[2][0] := second % 4;
    reg.truth[2][1] := second / 4;
    reg.truth[3][0] := third % 4;
    reg.truth[3][1] := third / 4;
    for b: 1..3 do
      reg.hard[b] := reg.truth[b];
    end;
    for word: Row do
      reg.sram[slot_of(1)][word] := full_syndrome(reg, 1, word);
      reg.sram[slot_of(2)][word] := full_syndrome(reg, 2, word);
      reg.bank[word] := column_part(reg, 0, word);
    end;
    for d: 0..1 do
      reg.tags[d].count := 0;
    end;
    reg.step.busy := false;
    for slot: Slot do
      reg.queue[slot].valid := false;
      for stage: Stage do
        reg.modify[slot][stage].valid := false;
      end;
    end;
    reg.bank_update.valid := false;
    reg.taken := ROWS;
    reg.written := ROWS;
    reg.transfer.valid := false;
    reg.flip.valid := false;
    reg.masks.count := 0;
    for stage: Stage do
      reg.row_modify[stage].valid := false;
    end;
  end;
end;

-- checks

function syndromes_consistent(var x: Slice): boolean;
begin
  for group: 0..2 do
    for word: Row do
      switch owner(x, group, word)
      case SRAM:
        if (x.sram[slot_of(group)][word] ^ pending_delta(x, group, word)) != full_syndrome(x, group, word) then
          return false;
        end;
      case BANK:
        if (x.bank[word] ^ pending_delta(x, group, word)) != column_part(x, group, word) then
          return false;
        end;
      case MOVING:
        if (x.transfer.data ^ pending_delta(x, group, word)) != full_syndrome(x, group, word) then
          return false;
        end;
      else
      end;
    end;
  end;
  return true;
end;

function hard_consistent(var x: Slice): boolean;
begin
  for block: BlockAge do
    if !isundefined(x.truth[block][0]) then
      for row: Row do
        if (x.hard[block][row] ^ pending_flips(x, block, row)) != x.truth[block][row] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every stored syndrome follows the hard decisions"
  syndromes_consistent(reg);

invariant "every hard-decision row follows the accepted flips"
  hard_consistent(reg);

-- the proof takes minutes with periods running, where stuttering detection
-- already finds a deadlock, so it is run on the static window only
liveness "the window returns to decoding with nothing in flight"
  !PROVE_PROGRESS | (reg.phase = DECODE & synstore_idle(reg) & drain_idle(reg));

-- the static window reaches joins, the moving one reaches everything else

function step_waiting(var x: Slice): boolean;
begin
  return x.step.busy & !x.step.self
       & route(x, crossing(x.step.group, x.step.word, lowest(x.step.left))) = WAIT;
end;

function flip_will_join(var x: Slice): boolean;
begin
  if !x.flip.valid then
    return false;
  end;
  for i: 0..MASK_DEPTH-1 do
    if i < x.masks.count & x.masks.entry[i].block = x.flip.block & x.masks.entry[i].row = x.flip.row then
      return i > 0 | (x.row_modify[3].valid & x.row_modify[3].block = x.flip.block);
    end;
  end;
  return false;
end;

cover "boundary with full result queues"
  !PERIOD_STARTS | (reg.phase = BOUNDARY & reg.tags[0].count = RESULT_DEPTH & reg.tags[1].count = RESULT_DEPTH);

cover "result held at the boundary start worked with results queued"
  !PERIOD_STARTS | (reg.phase = BOUNDARY & reg.step.busy & (reg.tags[0].count > 0 | reg.tags[1].count > 0));

cover "update waits for the transfer"
  !PERIOD_STARTS | step_waiting(reg);

cover "update waits for the transfer with a full result queue"
  !PERIOD_STARTS | (step_waiting(reg) & reg.tags[0].count = RESULT_DEPTH);

cover "flip joins a row mask"
  PERIOD_STARTS | flip_will_join(reg);
