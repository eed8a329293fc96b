const
  ROWS: 2;
  PERIOD_FULL: 4;
  MAX_ERRORS: 2;
  MAX_WINDOW_ERRORS: 2;
  RESULT_DEPTH: 1;
  UPDATE_DEPTH: 2;
  BANK_DEPTH: 1;
  FLIP_DEPTH: 1;
  MASK_DEPTH: 1;

  MARK_STEP_WORDS: true;
  MARK_DROPPED_WORDS: true;
  DROP_STALE: true;
  WAIT_FOR_TRANSFER_END: true;
  WAIT_FOR_WRITE: true;
  BOUNDARY_WAITS_FOR_BANK: true;
  DROP_AT_BOUNDARY: true;
  DROP_FLIPS_AT_BOUNDARY: true;

-- group age a is group n-a, block age b is block n-b, and position p of a
-- codeword carries the code 1 << p, so a syndrome is the set of wrong bits
type
  Row: 0..ROWS-1;
  Position: 0..2*ROWS-1;
  Bits: 0..3;
  Syndrome: 0..15;
  GroupAge: 0..3;
  SramAge: 1..3;
  BlockAge: 1..4;
  Period: 0..PERIOD_FULL;
  Phase: enum { BOUNDARY, TRANSFER, COLUMN_PASS, DECODE };
  Owner: enum { NOBODY, BANK, MOVING, SRAM };
  Route: enum { DROP, TO_SRAM, TO_BANK, WAIT };
  Ticket: 0..UPDATE_DEPTH+BANK_DEPTH;

  Result: record
    group: GroupAge;
    word: Row;
    syndrome: Syndrome;
    stale: boolean;
  end;

  Update: record
    group: GroupAge;
    word: Row;
    delta: Syndrome;
    ticket: Ticket;
  end;

  Flip: record
    block: BlockAge;
    row: Row;
    column: Row;
  end;

  RowMask: record
    block: BlockAge;
    row: Row;
    mask: Bits;
    started: boolean;
    data: Bits;
  end;

  Target: record
    group: 0..4;
    word: Row;
    delta: Syndrome;
  end;

var
  period: Period;
  phase: Phase;
  restarted: boolean;

  -- truth holds every accepted flip, hard holds what the drain has written
  truth: array [BlockAge] of array [Row] of Bits;
  hard: array [BlockAge] of array [Row] of Bits;
  sram: array [SramAge] of array [Row] of Syndrome;
  bank: array [Row] of Syndrome;

  results: array [0..1] of record
    count: 0..RESULT_DEPTH;
    entry: array [0..RESULT_DEPTH-1] of Result;
  end;

  step: record
    busy: boolean;
    group: GroupAge;
    word: Row;
    syndrome: Syndrome;
    self: boolean;
    left: Syndrome;
    dropping: boolean;
  end;

  updates: record
    count: 0..UPDATE_DEPTH;
    entry: array [0..UPDATE_DEPTH-1] of Update;
  end;

  bank_updates: record
    count: 0..BANK_DEPTH;
    entry: array [0..BANK_DEPTH-1] of Update;
  end;

  flips: record
    count: 0..FLIP_DEPTH;
    entry: array [0..FLIP_DEPTH-1] of Flip;
  end;

  masks: record
    count: 0..MASK_DEPTH;
    entry: array [0..MASK_DEPTH-1] of RowMask;
  end;

  transfer: record
    taken: 0..ROWS;
    written: 0..ROWS;
    busy: boolean;
    word: Row;
    data: Syndrome;
  end;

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

function window_errors(): 0..16;
var total: 0..16;
begin
  total := 0;
  for b: BlockAge do
    for row: Row do
      if b <= 2 & !isundefined(truth[b][row]) then
        total := total + popcount(truth[b][row]);
      end;
    end;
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

-- syndromes from the true hard decisions

function column_part(group: GroupAge; word: Row): Syndrome;
var value: Syndrome;
begin
  value := 0;
  for j: Row do
    value := value + (bit(truth[group + 1][j], word) << j);
  end;
  return value;
end;

function full_syndrome(group: GroupAge; word: Row): Syndrome;
begin
  return column_part(group, word) + (truth[group][word] << ROWS);
end;

-- where each word lives

function formed(group: 0..4): boolean;
begin
  return group <= 3 & period >= group + 1;
end;

function owner(group: GroupAge; word: Row): Owner;
begin
  if !formed(group) then
    return NOBODY;
  end;
  switch group
  case 0:
    if phase = DECODE then
      return BANK;
    end;
    return NOBODY;
  case 1:
    if phase = BOUNDARY then
      return BANK;
    end;
    if word < transfer.written then
      return SRAM;
    end;
    if word < transfer.taken then
      return MOVING;
    end;
    return BANK;
  case 2:
    return SRAM;
  else
    if phase = BOUNDARY then
      return SRAM;
    end;
    return NOBODY;
  end;
end;

function active(group: GroupAge): boolean;
begin
  if !formed(group) then
    return false;
  end;
  if group = 2 then
    return phase != BOUNDARY;
  end;
  if group = 1 then
    return phase = DECODE;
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

function route(target: Target): Route;
begin
  if !formed(target.group) | target.group = 3 then
    return DROP;
  end;
  if target.group = 2 then
    return TO_SRAM;
  end;
  if target.group = 0 then
    assert phase = DECODE "update for the group under construction before it exists";
    return TO_BANK;
  end;
  switch phase
  case BOUNDARY:
    return TO_BANK;
  case TRANSFER:
    if WAIT_FOR_TRANSFER_END then
      return WAIT;
    end;
    if WAIT_FOR_WRITE & target.word < transfer.written then
      return TO_SRAM;
    end;
    if !WAIT_FOR_WRITE & target.word < transfer.taken then
      return TO_SRAM;
    end;
    return WAIT;
  else
    return TO_SRAM;
  end;
end;

-- work still to be written

function pending_delta(group: GroupAge; word: Row): Syndrome;
var value: Syndrome;
var target: Target;
begin
  value := 0;
  if step.busy then
    if step.self & step.group = group & step.word = word then
      value := value ^ step.syndrome;
    end;
    for p: Position do
      if bit(step.left, p) = 1 & !step.dropping then
        target := crossing(step.group, step.word, p);
        if target.group = group & target.word = word then
          value := value ^ target.delta;
        end;
      end;
    end;
  end;
  for i: 0..UPDATE_DEPTH-1 do
    if i < updates.count & updates.entry[i].group = group & updates.entry[i].word = word then
      value := value ^ updates.entry[i].delta;
    end;
  end;
  for i: 0..BANK_DEPTH-1 do
    if i < bank_updates.count & bank_updates.entry[i].group = group & bank_updates.entry[i].word = word then
      value := value ^ bank_updates.entry[i].delta;
    end;
  end;
  return value;
end;

function pending_flips(block: BlockAge; row: Row): Bits;
var value: Bits;
var flip: Flip;
begin
  value := 0;
  if step.busy then
    for p: Position do
      if bit(step.left, p) = 1 then
        flip := flip_of(step.group, step.word, p);
        if flip.block = block & flip.row = row then
          value := value ^ (1 << flip.column);
        end;
      end;
    end;
  end;
  for i: 0..FLIP_DEPTH-1 do
    if i < flips.count & flips.entry[i].block = block & flips.entry[i].row = row then
      value := value ^ (1 << flips.entry[i].column);
    end;
  end;
  for i: 0..MASK_DEPTH-1 do
    if i < masks.count & masks.entry[i].block = block & masks.entry[i].row = row then
      value := value ^ masks.entry[i].mask;
    end;
  end;
  return value;
end;

function block_settled(block: BlockAge): boolean;
begin
  for row: Row do
    if pending_flips(block, row) != 0 then
      return false;
    end;
  end;
  return true;
end;

function step_touches(group: GroupAge; word: Row): boolean;
var target: Target;
begin
  if !step.busy then
    return false;
  end;
  if step.self & step.group = group & step.word = word then
    return true;
  end;
  for p: Position do
    if bit(step.left, p) = 1 then
      target := crossing(step.group, step.word, p);
      if target.group = group & target.word = word then
        return true;
      end;
    end;
  end;
  return false;
end;

function issue_stale(group: GroupAge; word: Row): boolean;
begin
  for i: 0..UPDATE_DEPTH-1 do
    if i < updates.count & updates.entry[i].group = group & updates.entry[i].word = word then
      return true;
    end;
  end;
  return MARK_STEP_WORDS & step_touches(group, word);
end;

function ticket_for(group: GroupAge; word: Row): Ticket;
var total: Ticket;
begin
  total := 0;
  for i: 0..UPDATE_DEPTH-1 do
    if i < updates.count & updates.entry[i].group = group & updates.entry[i].word = word then
      total := total + 1;
    end;
  end;
  for i: 0..BANK_DEPTH-1 do
    if i < bank_updates.count & bank_updates.entry[i].group = group & bank_updates.entry[i].word = word then
      total := total + 1;
    end;
  end;
  return total;
end;

function retired_work(): boolean;
begin
  for d: 0..1 do
    for i: 0..RESULT_DEPTH-1 do
      if i < results[d].count & results[d].entry[i].group = 3 then
        return true;
      end;
    end;
  end;
  if step.busy & step.group = 3 then
    return true;
  end;
  for i: 0..UPDATE_DEPTH-1 do
    if i < updates.count & updates.entry[i].group = 3 then
      return true;
    end;
  end;
  return false;
end;

function boundary_idle(): boolean;
begin
  return results[0].count = 0 & results[1].count = 0 & !step.busy
       & updates.count = 0 & (bank_updates.count = 0 | !BOUNDARY_WAITS_FOR_BANK)
       & flips.count = 0 & masks.count = 0;
end;

-- queue handling

procedure mark_stale(group: GroupAge; word: Row);
begin
  for d: 0..1 do
    for i: 0..RESULT_DEPTH-1 do
      if i < results[d].count & results[d].entry[i].group = group & results[d].entry[i].word = word then
        results[d].entry[i].stale := true;
      end;
    end;
  end;
end;

procedure retire_ticket(group: GroupAge; word: Row);
begin
  for i: 0..UPDATE_DEPTH-1 do
    if i < updates.count & updates.entry[i].group = group & updates.entry[i].word = word then
      updates.entry[i].ticket := updates.entry[i].ticket - 1;
    end;
  end;
  for i: 0..BANK_DEPTH-1 do
    if i < bank_updates.count & bank_updates.entry[i].group = group & bank_updates.entry[i].word = word then
      bank_updates.entry[i].ticket := bank_updates.entry[i].ticket - 1;
    end;
  end;
end;

procedure send_update(target: Target; to_bank: boolean);
var update: Update;
begin
  update.group := target.group;
  update.word := target.word;
  update.delta := target.delta;
  update.ticket := ticket_for(target.group, target.word);
  if to_bank then
    bank_updates.entry[bank_updates.count] := update;
    bank_updates.count := bank_updates.count + 1;
  else
    updates.entry[updates.count] := update;
    updates.count := updates.count + 1;
  end;
end;

procedure send_flip(flip: Flip);
begin
  assert flip.block <= 3 | phase = BOUNDARY "flip for the draining block after its output started";
  flips.entry[flips.count] := flip;
  flips.count := flips.count + 1;
end;

procedure clear_step();
begin
  undefine step;
  step.busy := false;
end;

procedure reset_all();
begin
  period := 0;
  phase := DECODE;
  undefine truth;
  undefine hard;
  undefine sram;
  undefine bank;
  undefine results;
  results[0].count := 0;
  results[1].count := 0;
  clear_step();
  undefine updates;
  updates.count := 0;
  undefine bank_updates;
  bank_updates.count := 0;
  undefine flips;
  flips.count := 0;
  undefine masks;
  masks.count := 0;
  undefine transfer;
  transfer.taken := 0;
  transfer.written := 0;
  transfer.busy := false;
end;

startstate "reset"
begin
  reset_all();
  restarted := false;
end;

-- window control

ruleset pattern: 0..15 do
  rule "period start"
    phase = DECODE & !transfer.busy & popcount(pattern) <= MAX_ERRORS
    & window_errors() + popcount(pattern) <= MAX_WINDOW_ERRORS
  ==>
  begin
    for d: 0..1 do
      for i: 0..RESULT_DEPTH-1 do
        if i < results[d].count then
          results[d].entry[i].group := results[d].entry[i].group + 1;
        end;
      end;
    end;
    if step.busy then
      step.group := step.group + 1;
    end;
    for i: 0..UPDATE_DEPTH-1 do
      if i < updates.count then
        updates.entry[i].group := updates.entry[i].group + 1;
      end;
    end;
    for i: 0..BANK_DEPTH-1 do
      if i < bank_updates.count then
        bank_updates.entry[i].group := bank_updates.entry[i].group + 1;
      end;
    end;
    for i: 0..FLIP_DEPTH-1 do
      if i < flips.count then
        flips.entry[i].block := flips.entry[i].block + 1;
      end;
    end;
    for i: 0..MASK_DEPTH-1 do
      if i < masks.count then
        masks.entry[i].block := masks.entry[i].block + 1;
      end;
    end;

    -- the freed SRAM keeps the retiring group until the transfer writes it
    for a := 3 to 2 by -1 do
      for word: Row do
        if isundefined(sram[a - 1][word]) then
          undefine sram[a][word];
        else
          sram[a][word] := sram[a - 1][word];
        end;
      end;
    end;
    undefine sram[1];

    for b := 4 to 2 by -1 do
      for row: Row do
        if isundefined(truth[b - 1][row]) then
          undefine truth[b][row];
          undefine hard[b][row];
        else
          truth[b][row] := truth[b - 1][row];
          hard[b][row] := hard[b - 1][row];
        end;
      end;
    end;
    if period < PERIOD_FULL then
      period := period + 1;
    end;
    -- block n-1 is complete, its wrong bits chosen here
    truth[1][0] := pattern % 4;
    truth[1][1] := pattern / 4;
    hard[1] := truth[1];

    phase := BOUNDARY;
    transfer.taken := 0;
    transfer.written := 0;
  end;
end;

rule "boundary end"
  phase = BOUNDARY & boundary_idle()
==>
begin
  undefine sram[3];
  undefine truth[4];
  undefine hard[4];
  phase := TRANSFER;
end;

-- builder

rule "transfer take"
  phase = TRANSFER & transfer.taken < ROWS & !transfer.busy
==>
begin
  if period >= 2 then
    assert block_settled(1) "transfer reads a row with a flip outstanding";
    transfer.word := transfer.taken;
    transfer.data := bank[transfer.taken] ^ (hard[1][transfer.taken] << ROWS);
    transfer.busy := true;
  else
    transfer.written := transfer.written + 1;
  end;
  bank[transfer.taken] := 0;
  transfer.taken := transfer.taken + 1;
end;

rule "transfer write"
  transfer.busy
==>
begin
  assert !retired_work() "transfer overwrites the retired group with work in flight";
  sram[1][transfer.word] := transfer.data;
  transfer.written := transfer.written + 1;
  transfer.busy := false;
  undefine transfer.word;
  undefine transfer.data;
end;

rule "transfer end"
  phase = TRANSFER & transfer.taken = ROWS & (transfer.written = ROWS | !WAIT_FOR_WRITE)
==>
begin
  phase := COLUMN_PASS;
end;

rule "column pass"
  phase = COLUMN_PASS
==>
begin
  assert block_settled(1) "column pass reads a row with a flip outstanding";
  for c: Row do
    for j: Row do
      bank[c] := bank[c] ^ (bit(hard[1][j], c) << j);
    end;
  end;
  phase := DECODE;
end;

-- decoders

ruleset d: 0..1; word: Row do
  rule "decoder read"
    active(2 - d) & results[d].count < RESULT_DEPTH
    & owner(2 - d, word) = SRAM & sram[2 - d][word] != 0
  ==>
  var result: Result;
  begin
    result.group := 2 - d;
    result.word := word;
    result.syndrome := sram[2 - d][word];
    result.stale := issue_stale(2 - d, word);
    results[d].entry[results[d].count] := result;
    results[d].count := results[d].count + 1;
  end;
end;

-- sequencer

procedure start_step(result: Result; dropping: boolean);
var flip: Flip;
begin
  for p: Position do
    if bit(result.syndrome, p) = 1 then
      flip := flip_of(result.group, result.word, p);
      assert bit(truth[flip.block][flip.row], flip.column) = 1 "a correct bit is flipped";
      truth[flip.block][flip.row] := truth[flip.block][flip.row] ^ (1 << flip.column);
    end;
  end;
  step.busy := true;
  step.group := result.group;
  step.word := result.word;
  step.syndrome := result.syndrome;
  step.self := !dropping;
  step.left := result.syndrome;
  step.dropping := dropping;
end;

ruleset d: 0..1 do
  rule "sequencer accept"
    !step.busy & results[d].count > 0
  ==>
  var result: Result;
  var target: Target;
  begin
    result := results[d].entry[0];
    for i: 0..RESULT_DEPTH-1 do
      if i + 1 < results[d].count then
        results[d].entry[i] := results[d].entry[i + 1];
      end;
    end;
    results[d].count := results[d].count - 1;
    undefine results[d].entry[results[d].count];
    assert result.group <= 2 | phase = BOUNDARY "result of the retired group after the boundary";

    if result.stale & DROP_STALE then
      cover "stale result dropped" true;
    elsif phase = BOUNDARY & DROP_AT_BOUNDARY then
      cover "result dropped at the boundary" popcount(result.syndrome) <= 3;
      if !DROP_FLIPS_AT_BOUNDARY & popcount(result.syndrome) <= 3 then
        -- the drop done by routing every update to DROP, with the flips still made
        start_step(result, true);
      end;
    elsif popcount(result.syndrome) <= 3 then
      if !result.stale then
        assert result.syndrome = full_syndrome(result.group, result.word)
          "result applied on a syndrome that has changed since its read";
      end;

      mark_stale(result.group, result.word);
      for p: Position do
        if bit(result.syndrome, p) = 1 then
          target := crossing(result.group, result.word, p);
          if route(target) != DROP then
            mark_stale(target.group, target.word);
          elsif MARK_DROPPED_WORDS & target.group <= 3 then
            mark_stale(target.group, target.word);
          end;
        end;
      end;
      start_step(result, false);
    end;
  end;
end;

rule "sequencer self update"
  step.busy & step.self & updates.count < UPDATE_DEPTH
==>
var target: Target;
begin
  target.group := step.group;
  target.word := step.word;
  target.delta := step.syndrome;
  send_update(target, false);
  step.self := false;
end;

function next_target(): Target;
begin
  return crossing(step.group, step.word, lowest(step.left));
end;

function step_route(): Route;
begin
  if step.dropping then
    return DROP;
  end;
  return route(next_target());
end;

function step_waiting(): boolean;
begin
  return step.busy & !step.self & step_route() = WAIT;
end;

function position_ready(): boolean;
begin
  if !step.busy | step.self | flips.count = FLIP_DEPTH then
    return false;
  end;
  switch step_route()
  case TO_SRAM:
    return updates.count < UPDATE_DEPTH;
  case TO_BANK:
    return bank_updates.count < BANK_DEPTH;
  case WAIT:
    return false;
  else
    return true;
  end;
end;

rule "sequencer position"
  position_ready()
==>
var p: Position;
var target: Target;
begin
  p := lowest(step.left);
  target := crossing(step.group, step.word, p);
  switch step_route()
  case TO_SRAM:
    send_update(target, false);
  case TO_BANK:
    send_update(target, true);
  else
    cover "crossing update dropped" true;
  end;

  send_flip(flip_of(step.group, step.word, p));
  step.left := step.left ^ (1 << p);
  if step.left = 0 then
    clear_step();
  end;
end;

-- syndrome SRAMs and bank

rule "sram update"
  updates.count > 0
==>
var update: Update;
begin
  update := updates.entry[0];
  for i: 0..UPDATE_DEPTH-1 do
    if i + 1 < updates.count then
      updates.entry[i] := updates.entry[i + 1];
    end;
  end;
  updates.count := updates.count - 1;
  undefine updates.entry[updates.count];

  assert owner(update.group, update.word) = SRAM "update reaches a word that the SRAM does not hold";
  assert update.ticket = 0 "updates to one word applied out of order";
  sram[update.group][update.word] := sram[update.group][update.word] ^ update.delta;
  retire_ticket(update.group, update.word);
end;

rule "bank update"
  bank_updates.count > 0 & (phase = BOUNDARY | phase = DECODE)
==>
var update: Update;
begin
  update := bank_updates.entry[0];
  for i: 0..BANK_DEPTH-1 do
    if i + 1 < bank_updates.count then
      bank_updates.entry[i] := bank_updates.entry[i + 1];
    end;
  end;
  bank_updates.count := bank_updates.count - 1;
  undefine bank_updates.entry[bank_updates.count];

  assert owner(update.group, update.word) = BANK "update reaches a bank entry of another group";
  assert update.ticket = 0 "updates to one word applied out of order";
  bank[update.word] := bank[update.word] ^ update.delta;
  retire_ticket(update.group, update.word);
end;

-- drain

function flip_row_started(): boolean;
begin
  for i: 0..MASK_DEPTH-1 do
    if i < masks.count & masks.entry[i].block = flips.entry[0].block & masks.entry[i].row = flips.entry[0].row then
      return masks.entry[i].started;
    end;
  end;
  return false;
end;

function flip_has_row(): boolean;
begin
  for i: 0..MASK_DEPTH-1 do
    if i < masks.count & masks.entry[i].block = flips.entry[0].block & masks.entry[i].row = flips.entry[0].row then
      return true;
    end;
  end;
  return false;
end;

rule "drain take flip"
  flips.count > 0 & !flip_row_started() & (flip_has_row() | masks.count < MASK_DEPTH)
==>
var flip: Flip;
begin
  flip := flips.entry[0];
  if flip_has_row() then
    for i: 0..MASK_DEPTH-1 do
      if i < masks.count & masks.entry[i].block = flip.block & masks.entry[i].row = flip.row then
        masks.entry[i].mask := masks.entry[i].mask ^ (1 << flip.column);
      end;
    end;
    cover "flip joins a row mask" true;
  else
    masks.entry[masks.count].block := flip.block;
    masks.entry[masks.count].row := flip.row;
    masks.entry[masks.count].mask := 1 << flip.column;
    masks.entry[masks.count].started := false;
    masks.count := masks.count + 1;
  end;

  for i: 0..FLIP_DEPTH-1 do
    if i + 1 < flips.count then
      flips.entry[i] := flips.entry[i + 1];
    end;
  end;
  flips.count := flips.count - 1;
  undefine flips.entry[flips.count];
end;

rule "drain row read"
  masks.count > 0 & !masks.entry[0].started
==>
begin
  masks.entry[0].started := true;
  masks.entry[0].data := hard[masks.entry[0].block][masks.entry[0].row] ^ masks.entry[0].mask;
end;

rule "drain row write"
  masks.count > 0 & masks.entry[0].started
==>
begin
  hard[masks.entry[0].block][masks.entry[0].row] := masks.entry[0].data;
  for i: 0..MASK_DEPTH-1 do
    if i + 1 < masks.count then
      masks.entry[i] := masks.entry[i + 1];
    end;
  end;
  masks.count := masks.count - 1;
  undefine masks.entry[masks.count];
end;

-- restart

rule "restart"
  !restarted
==>
begin
  reset_all();
  restarted := true;
end;

-- checks

function syndromes_consistent(): boolean;
var expected: Syndrome;
begin
  for group: 0..2 do
    for word: Row do
      switch owner(group, word)
      case SRAM:
        if (sram[group][word] ^ pending_delta(group, word)) != full_syndrome(group, word) then
          return false;
        end;
      case BANK:
        if (bank[word] ^ pending_delta(group, word)) != column_part(group, word) then
          return false;
        end;
      case MOVING:
        if (transfer.data ^ pending_delta(group, word)) != full_syndrome(group, word) then
          return false;
        end;
      else
      end;
    end;
  end;
  return true;
end;

function hard_consistent(): boolean;
begin
  for block: BlockAge do
    if !isundefined(truth[block][0]) then
      for row: Row do
        if (hard[block][row] ^ pending_flips(block, row)) != truth[block][row] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every stored syndrome follows the hard decisions"
  syndromes_consistent();

invariant "every hard-decision row follows the accepted flips"
  hard_consistent();

liveness "the window returns to decoding with nothing in flight"
  phase = DECODE & boundary_idle() & bank_updates.count = 0;

cover "boundary with full result queues"
  phase = BOUNDARY & results[0].count = RESULT_DEPTH & results[1].count = RESULT_DEPTH;

cover "result held at the boundary start worked with results queued"
  phase = BOUNDARY & step.busy & (results[0].count > 0 | results[1].count > 0);

cover "update waits for the transfer with a full result queue"
  step_waiting() & (results[0].count = RESULT_DEPTH | results[1].count = RESULT_DEPTH);

cover "flip waits for a row write"
  flips.count > 0 & flip_row_started();
