-- ============================================================================
-- request_bank.m
-- Request, bank and refresh protocol of one rank
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  READ_DEPTH     : 2;
  WRITE_DEPTH    : 2;
  HIGH_WATERMARK : 2;
  LOW_WATERMARK  : 1;
  VERSIONS       : 3;    -- WRITE_DEPTH + 1, so every pending write of a block has its own value
  REFRESH_LIMIT  : 2;    -- stands for the eight refreshes that may be owed
  REFRESH_SLOTS  : 4;    -- slots from the limit to REFab
  URGENT_SLOTS   : 2;    -- slots before a queue head becomes urgent
  SERVICE_SLOTS  : 16;   -- slots from urgency to issue, holds not counted

type
  Bank       : scalarset(2);
  Row        : scalarset(2);
  Version    : 0..VERSIONS-1;
  ReadIndex  : 0..READ_DEPTH-1;
  WriteIndex : 0..WRITE_DEPTH-1;
  ReadCount  : 0..READ_DEPTH;
  WriteCount : 0..WRITE_DEPTH;
  Count      : 0..READ_DEPTH+WRITE_DEPTH;
  Position   : -1..WRITE_DEPTH-1;
  Owed       : 0..REFRESH_LIMIT;
  HoldMode   : enum { NO_BANK, ONE_BANK, ALL_BANKS };
  Phase      : enum { CLOSED, ACTIVATING, OPEN };
  Command    : enum { NO_COMMAND, ACT, RD, WR, PREPB };
  Side       : enum { NO_SIDE, READ_SIDE, WRITE_SIDE };

  ReadEntry : record
    bank    : Bank;
    row     : Row;
    version : Version;     -- value that the read must return
    waits   : boolean;
    write   : WriteIndex;  -- youngest older write of the block
  end;

  WriteEntry : record
    bank    : Bank;
    row     : Row;
    version : Version;
    waits   : boolean;
    read    : ReadIndex;   -- youngest older read of the block
  end;

  -- Timing holds of one slot, chosen freely
  Holds : record
    mode     : HoldMode;
    bank     : Bank;
    activate : boolean;
    read     : boolean;
    write    : boolean;
  end;

  Choice : record
    command : Command;
    side    : Side;
    index   : Position;
    bank    : Bank;
    row     : Row;
  end;

var
  -- queues, oldest first
  reads        : array [ReadIndex] of ReadEntry;
  read_count   : ReadCount;
  writes       : array [WriteIndex] of WriteEntry;
  write_count  : WriteCount;
  draining     : boolean;

  -- starvation bound
  read_head    : 0..URGENT_SLOTS;
  write_head   : 0..URGENT_SLOTS;
  urgent_side  : Side;
  service      : 0..SERVICE_SLOTS;
  service_due  : boolean;
  expired      : Command;    -- command of the urgent burst whose timing has expired

  -- banks and DRAM contents
  phase        : array [Bank] of Phase;
  open_row     : array [Bank] of Row;
  memory       : array [Bank] of array [Row] of Version;
  act_slots    : 0..2;
  act_bank     : Bank;

  -- refresh
  owed         : Owed;
  refresh_wait : 0..REFRESH_SLOTS;

-- ============================================================================
-- Queue functions
-- ============================================================================

function queued_hits(b: Bank; r: Row; skip_side: Side; skip: Position): Count;
var count: Count;
begin
  count := 0;
  for i: ReadIndex do
    if i < read_count & reads[i].bank = b & reads[i].row = r
       & !(skip_side = READ_SIDE & i = skip) then
      count := count + 1;
    endif;
  end;
  for i: WriteIndex do
    if i < write_count & writes[i].bank = b & writes[i].row = r
       & !(skip_side = WRITE_SIDE & i = skip) then
      count := count + 1;
    endif;
  end;
  return count;
end;

function awaited(i: WriteIndex): boolean;
begin
  return exists j: ReadIndex do j < read_count & reads[j].waits & reads[j].write = i endexists;
end;

procedure remove_read(i: ReadIndex);
begin
  for j: WriteIndex do
    if j < write_count & writes[j].waits then
      if writes[j].read = i then
        writes[j].waits := false;
        undefine writes[j].read;
      elsif writes[j].read > i then
        writes[j].read := writes[j].read - 1;
      endif;
    endif;
  end;
  for j: ReadIndex do
    if j >= i & j < read_count - 1 then
      reads[j] := reads[j + 1];
    endif;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
  if i = 0 then
    read_head := 0;
    if urgent_side = READ_SIDE then
      urgent_side := NO_SIDE;
      service := 0;
      service_due := false;
      expired := NO_COMMAND;
    endif;
  endif;
end;

procedure remove_write(i: WriteIndex);
begin
  for j: ReadIndex do
    if j < read_count & reads[j].waits then
      if reads[j].write = i then
        reads[j].waits := false;
        undefine reads[j].write;
      elsif reads[j].write > i then
        reads[j].write := reads[j].write - 1;
      endif;
    endif;
  end;
  for j: WriteIndex do
    if j >= i & j < write_count - 1 then
      writes[j] := writes[j + 1];
    endif;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
  if i = 0 then
    write_head := 0;
    if urgent_side = WRITE_SIDE then
      urgent_side := NO_SIDE;
      service := 0;
      service_due := false;
      expired := NO_COMMAND;
    endif;
  endif;
end;

-- ============================================================================
-- DRAM bank state
-- ============================================================================

procedure dram_activate(b: Bank; r: Row);
begin
  assert phase[b] = CLOSED "ACT-1 to a bank that is not closed";
  assert act_slots = 0 "ACT-1 between ACT-1 and ACT-2";
  assert owed < REFRESH_LIMIT "activate with eight refreshes owed";
  phase[b] := ACTIVATING;
  open_row[b] := r;
end;

procedure dram_column(b: Bank; r: Row; auto_precharge: boolean);
begin
  assert phase[b] = OPEN "column command to a bank that is not open";
  assert open_row[b] = r "column command to a row that is not open";
  if auto_precharge then
    phase[b] := CLOSED;
    undefine open_row[b];
  endif;
end;

procedure dram_precharge(b: Bank);
begin
  assert phase[b] = OPEN "PREpb to a bank that is not open";
  phase[b] := CLOSED;
  undefine open_row[b];
end;

procedure dram_precharge_all();
begin
  for k: Bank do
    assert phase[k] != ACTIVATING "PREab between ACT-1 and ACT-2";
    phase[k] := CLOSED;
    undefine open_row[k];
  end;
end;

procedure dram_refresh();
begin
  for k: Bank do
    assert phase[k] = CLOSED "REFab to a rank with a bank not closed";
  end;
  assert owed > 0 "REFab with no refresh owed";
  owed := owed - 1;
  refresh_wait := 0;
end;

-- ============================================================================
-- Picker
-- ============================================================================

function held_bank(holds: Holds; b: Bank): boolean;
begin
  return holds.mode = ALL_BANKS | (holds.mode = ONE_BANK & holds.bank = b);
end;

-- Next command of one queued burst, or NO_COMMAND when it has none in this slot
function next_command(b: Bank; r: Row; waits: boolean; urgent: boolean;
                      holds: Holds; hold_column: boolean): Command;
begin
  if held_bank(holds, b) then
    return NO_COMMAND;
  endif;
  switch phase[b]
  case OPEN:
    if open_row[b] = r then
      if waits | hold_column then
        return NO_COMMAND;
      endif;
      return RD;
    endif;
    if urgent | queued_hits(b, open_row[b], NO_SIDE, -1) = 0 then
      return PREPB;
    endif;
    return NO_COMMAND;
  case CLOSED:
    if act_slots != 0 | owed = REFRESH_LIMIT | holds.activate then
      return NO_COMMAND;
    endif;
    return ACT;
  else
    return NO_COMMAND;
  endswitch;
end;

function read_command(i: ReadIndex; holds: Holds): Command;
begin
  return next_command(reads[i].bank, reads[i].row, reads[i].waits,
                      i = 0 & urgent_side = READ_SIDE, holds, holds.read);
end;

function write_command(i: WriteIndex; holds: Holds): Command;
var command: Command;
begin
  command := next_command(writes[i].bank, writes[i].row, writes[i].waits,
                          i = 0 & urgent_side = WRITE_SIDE, holds, holds.write);
  if command = RD then
    return WR;
  endif;
  return command;
end;

function no_holds(): Holds;
var free: Holds;
begin
  free.mode := NO_BANK;
  undefine free.bank;
  free.activate := false;
  free.read := false;
  free.write := false;
  return free;
end;

-- Command that the urgent head needs next, holds aside
function urgent_command(): Command;
begin
  switch urgent_side
  case READ_SIDE:
    return read_command(0, no_holds());
  case WRITE_SIDE:
    return write_command(0, no_holds());
  else
    return NO_COMMAND;
  endswitch;
end;

-- Whether the urgent head keeps another burst's command off this slot. A row miss
-- holds its bank, and every head holds the class of its next command, because
-- other activates, column commands or precharges would restart the rule that
-- delays it.
function masked(b: Bank; command: Command): boolean;
var head: Command;
begin
  switch urgent_side
  case READ_SIDE:
    if reads[0].bank = b & !(phase[b] = OPEN & open_row[b] = reads[0].row) then
      return true;
    endif;
  case WRITE_SIDE:
    if writes[0].bank = b & !(phase[b] = OPEN & open_row[b] = writes[0].row) then
      return true;
    endif;
  else
    return false;
  endswitch;
  head := urgent_command();
  return (head = ACT & command = ACT) | (head = PREPB & command = PREPB)
         | ((head = RD | head = WR) & (command = RD | command = WR));
end;

procedure pick(var choice: Choice; holds: Holds);
var
  read_index  : Position;
  write_index : Position;
  command     : Command;
  awaits      : boolean;
  read_first  : boolean;
  write_first : boolean;
begin
  choice.command := NO_COMMAND;
  choice.side := NO_SIDE;
  choice.index := -1;
  undefine choice.bank;
  undefine choice.row;

  -- read winner: ready urgent head, else row hits, else age
  read_index := -1;
  read_first := urgent_side = READ_SIDE & read_command(0, holds) != NO_COMMAND;
  if read_first then
    read_index := 0;
  endif;
  for pass: 0..1 do
    for i: ReadIndex do
      if read_index < 0 & i < read_count then
        command := read_command(i, holds);
        if !masked(reads[i].bank, command) then
          if command != NO_COMMAND & (pass = 1 | command = RD) then
            read_index := i;
          endif;
        endif;
      endif;
    end;
  end;

  -- write winner: ready urgent head, else row hits, else age
  write_index := -1;
  write_first := urgent_side = WRITE_SIDE & write_command(0, holds) != NO_COMMAND;
  if write_first then
    write_index := 0;
  endif;
  for pass: 0..1 do
    for i: WriteIndex do
      if write_index < 0 & i < write_count then
        command := write_command(i, holds);
        if !masked(writes[i].bank, command) then
          if command != NO_COMMAND & (pass = 1 | command = WR) then
            write_index := i;
          endif;
        endif;
      endif;
    end;
  end;

  -- A read that waits on a write starts a drain in the usual write order. Issuing
  -- the awaited write ahead of older writes would break the order of one block.
  awaits := exists i: WriteIndex do i < write_count & awaited(i) endexists;
  if read_first then
    choice.side := READ_SIDE;
  elsif write_first then
    choice.side := WRITE_SIDE;
  elsif write_index >= 0 & (draining | awaits) then
    choice.side := WRITE_SIDE;
  elsif read_index >= 0 then
    choice.side := READ_SIDE;
  elsif write_index >= 0 then
    choice.side := WRITE_SIDE;
  endif;

  if choice.side = READ_SIDE then
    choice.command := read_command(read_index, holds);
    choice.index := read_index;
    choice.bank := reads[read_index].bank;
    choice.row := reads[read_index].row;
  elsif choice.side = WRITE_SIDE then
    choice.command := write_command(write_index, holds);
    choice.index := write_index;
    choice.bank := writes[write_index].bank;
    choice.row := writes[write_index].row;
  endif;
end;

-- Urgent head, or the burst that it waits on once its row is open
procedure urgent_target(var side: Side; var index: Position);
begin
  side := urgent_side;
  index := 0;
  switch urgent_side
  case READ_SIDE:
    if reads[0].waits & read_command(0, no_holds()) = NO_COMMAND then
      side := WRITE_SIDE;
      index := reads[0].write;
    endif;
  case WRITE_SIDE:
    if writes[0].waits & write_command(0, no_holds()) = NO_COMMAND then
      side := READ_SIDE;
      index := writes[0].read;
    endif;
  else
    index := -1;
  endswitch;
end;

function target_command(holds: Holds): Command;
var
  side  : Side;
  index : Position;
begin
  urgent_target(side, index);
  switch side
  case READ_SIDE:
    return read_command(index, holds);
  case WRITE_SIDE:
    return write_command(index, holds);
  else
    return NO_COMMAND;
  endswitch;
end;

function target_bank(): Bank;
var
  side  : Side;
  index : Position;
begin
  urgent_target(side, index);
  return (side = READ_SIDE ? reads[index].bank : writes[index].bank);
end;

-- Holds of a slot, less those that kept back the urgent burst's command. Its
-- timing stays expired once it has expired, because the mask stops every
-- command that would restart it.
function effective_holds(holds: Holds): Holds;
var
  result : Holds;
  b      : Bank;
begin
  result := holds;
  if expired = NO_COMMAND | expired != target_command(no_holds()) then
    return result;
  endif;
  b := target_bank();
  if holds.mode = ALL_BANKS then
    result.mode := ONE_BANK;
    for k: Bank do
      if k != b then
        result.bank := k;
      endif;
    end;
  elsif holds.mode = ONE_BANK & holds.bank = b then
    result.mode := NO_BANK;
    undefine result.bank;
  endif;
  switch expired
  case ACT:
    result.activate := false;
  case RD:
    result.read := false;
  case WR:
    result.write := false;
  endswitch;
  return result;
end;

-- ============================================================================
-- Command slot
-- ============================================================================

procedure issue(choice: Choice);
var auto_precharge: boolean;
begin
  switch choice.command
  case RD:
    auto_precharge := queued_hits(choice.bank, choice.row, READ_SIDE, choice.index) = 0;
    dram_column(choice.bank, choice.row, auto_precharge);
    assert memory[choice.bank][choice.row] = reads[choice.index].version
      "read returns data other than that of the last older write";
    remove_read(choice.index);
  case WR:
    auto_precharge := queued_hits(choice.bank, choice.row, WRITE_SIDE, choice.index) = 0;
    dram_column(choice.bank, choice.row, auto_precharge);
    assert (memory[choice.bank][choice.row] + 1) % VERSIONS = writes[choice.index].version
      "write overtakes an older write of the same block";
    memory[choice.bank][choice.row] := writes[choice.index].version;
    remove_write(choice.index);
  case ACT:
    dram_activate(choice.bank, choice.row);
    act_slots := 2;
    act_bank := choice.bank;
  case PREPB:
    dram_precharge(choice.bank);
  case NO_COMMAND:
  endswitch;
end;

procedure slot(raw_holds: Holds);
var
  choice : Choice;
  idle   : boolean;
  held   : boolean;
  holds  : Holds;
begin
  -- urgency of the queue heads
  if read_count > 0 & read_head < URGENT_SLOTS then
    read_head := read_head + 1;
  endif;
  if write_count > 0 & write_head < URGENT_SLOTS then
    write_head := write_head + 1;
  endif;

  -- One head at a time is urgent, because two urgent heads on one bank close
  -- each other's row without end.
  if urgent_side = NO_SIDE then
    if read_head = URGENT_SLOTS then
      urgent_side := READ_SIDE;
    elsif write_head = URGENT_SLOTS then
      urgent_side := WRITE_SIDE;
    endif;
  endif;
  if urgent_side != NO_SIDE then
    if expired != target_command(no_holds()) then
      expired := NO_COMMAND;
    endif;
    held := target_command(effective_holds(raw_holds)) = NO_COMMAND
            & target_command(no_holds()) != NO_COMMAND;
    if !held then
      assert service < SERVICE_SLOTS "urgent burst not issued in time";
      service := service + 1;
      expired := target_command(no_holds());
    endif;
  endif;

  holds := effective_holds(raw_holds);

  if owed = REFRESH_LIMIT then
    assert refresh_wait < REFRESH_SLOTS "refresh not issued in time at the limit";
    refresh_wait := refresh_wait + 1;
  endif;

  -- reserved ACT-2 slot
  if act_slots = 1 then
    phase[act_bank] := OPEN;
    act_slots := 0;
    undefine act_bank;
    return;
  endif;

  -- refresh at the limit, or when the rank has no queued burst
  idle := read_count = 0 & write_count = 0;
  if (owed = REFRESH_LIMIT | (owed > 0 & idle)) & act_slots = 0 then
    if exists k: Bank do phase[k] = OPEN endexists then
      dram_precharge_all();
    else
      dram_refresh();
    endif;
    return;
  endif;

  -- bursts
  pick(choice, holds);
  issue(choice);
  if act_slots = 2 & choice.command != ACT then
    act_slots := 1;
  endif;
end;

-- ============================================================================
-- Rules
-- ============================================================================

procedure command_slot(holds: Holds);
begin
  slot(holds);

  -- Set the value of a block with no queued burst back to zero, because only the
  -- order of values counts and the state space would otherwise hold every history.
  for k: Bank do
    for r: Row do
      if queued_hits(k, r, NO_SIDE, -1) = 0 then
        memory[k][r] := 0;
      endif;
    end;
  end;

  -- write drain watermarks
  if write_count >= HIGH_WATERMARK then
    draining := true;
  elsif write_count <= LOW_WATERMARK then
    draining := false;
  endif;
end;

ruleset bank_on_hold: Bank; hold_activate: boolean; hold_read: boolean; hold_write: boolean do
  rule "command slot, one bank held"
    true
  ==>
  var holds: Holds;
  begin
    holds.mode := ONE_BANK;
    holds.bank := bank_on_hold;
    holds.activate := hold_activate;
    holds.read := hold_read;
    holds.write := hold_write;
    command_slot(holds);
  end;
end;

ruleset hold_activate: boolean; hold_read: boolean; hold_write: boolean do
  rule "command slot, no bank held"
    true
  ==>
  var holds: Holds;
  begin
    holds.mode := NO_BANK;
    undefine holds.bank;
    holds.activate := hold_activate;
    holds.read := hold_read;
    holds.write := hold_write;
    command_slot(holds);
  end;
end;

rule "command slot, every bank held"
  true
==>
var holds: Holds;
begin
  holds.mode := ALL_BANKS;
  undefine holds.bank;
  holds.activate := false;
  holds.read := false;
  holds.write := false;
  command_slot(holds);
end;

ruleset b: Bank; r: Row do
  rule "accept read"
    read_count < READ_DEPTH & write_count < WRITE_DEPTH
  ==>
  var entry: ReadEntry;
  begin
    entry.bank := b;
    entry.row := r;
    entry.version := memory[b][r];
    entry.waits := false;
    undefine entry.write;
    for i: WriteIndex do
      if i < write_count then
        if writes[i].bank = b & writes[i].row = r then
          entry.version := writes[i].version;
          entry.waits := true;
          entry.write := i;
        endif;
      endif;
    end;
    reads[read_count] := entry;
    read_count := read_count + 1;
  end;

  rule "accept write"
    read_count < READ_DEPTH & write_count < WRITE_DEPTH
  ==>
  var entry: WriteEntry;
  begin
    entry.bank := b;
    entry.row := r;
    entry.version := (memory[b][r] + 1) % VERSIONS;
    for i: WriteIndex do
      if i < write_count then
        if writes[i].bank = b & writes[i].row = r then
          entry.version := (writes[i].version + 1) % VERSIONS;
        endif;
      endif;
    end;
    entry.waits := false;
    undefine entry.read;
    for i: ReadIndex do
      if i < read_count then
        if reads[i].bank = b & reads[i].row = r then
          entry.waits := true;
          entry.read := i;
        endif;
      endif;
    end;
    writes[write_count] := entry;
    write_count := write_count + 1;
  end;
end;

-- At most one refresh falls due while a head is urgent, because the refresh
-- interval is far longer than any service.
rule "refresh falls due"
  owed < REFRESH_LIMIT & !service_due
==>
begin
  owed := owed + 1;
  service_due := urgent_side != NO_SIDE;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after start-up"
begin
  undefine reads;
  undefine writes;
  read_count := 0;
  write_count := 0;
  draining := false;
  read_head := 0;
  write_head := 0;
  urgent_side := NO_SIDE;
  service := 0;
  service_due := false;
  expired := NO_COMMAND;
  for k: Bank do
    phase[k] := CLOSED;
    for r: Row do
      memory[k][r] := 0;
    end;
  end;
  undefine open_row;
  act_slots := 0;
  undefine act_bank;
  owed := 0;
  refresh_wait := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ACT-2 pending exactly while a bank is activating"
  (act_slots = 0) = !(exists k: Bank do phase[k] = ACTIVATING endexists);
