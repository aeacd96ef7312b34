const
  rows: 1;
  columns: 3;
  length: 3;
  repeats: 3;
  bundles: length * repeats;
  intake_depth: 3;

  -- kernels may read COL and shift in one bundle
  mixed: true;

  -- both rows write and wait across the rows in one bundle
  exchange: false;

type
  row_t: 0..rows - 1;
  column_t: 0..columns - 1;
  -- place of a bundle in the played stream, the SRAM address modulo length
  bundle_t: 0..bundles;
  count_t: 0..bundles;
  word_t: 0..length;
  intake_index_t: 0..intake_depth - 1;
  held_t: 0..intake_depth;

  -- col reads COL, shift is MBE <- MBW, col_shift adds a MAC slot read of
  -- COL, up and down carry a word from row 0 to row 1 and back, swap writes
  -- and reads across the rows in both rows
  kind_t: enum { nop, col, shift, col_shift, up, down, swap };

  tile_t: record
    intake: array [intake_index_t] of bundle_t;
    held: held_t;
    decode: bundle_t;
    execute: bundle_t;
    write: bundle_t;
    retired: count_t;
    stall_req: boolean;

    west_box: bundle_t;
    east_out: bundle_t;
    vertical_box: bundle_t;
    vertical_out: bundle_t;
    col_held: 0..1;
    col_due: count_t;

    waited: boolean;
    prior_waited: boolean;
  end;

  row_state_t: record
    sram_address: bundle_t;
    source: bundle_t;
    repeater: bundle_t;
    next_address: count_t;
    playing: boolean;
  end;

var
  program: array [0..length - 1] of kind_t;
  chosen: word_t;

  tile: array [row_t] of array [column_t] of tile_t;
  row: array [row_t] of row_state_t;
  stall_q: boolean;
  stall_before: boolean;
  stall_earlier: boolean;

-- the value bundles stands for an empty stage
function none(): bundle_t;
begin
  return bundles;
end;

function kind(b: bundle_t): kind_t;
begin
  return program[b % length];
end;

function allowed(k: kind_t): boolean;
begin
  switch k
  case nop, col, shift:
    return true;
  case col_shift:
    return mixed;
  case up, down:
    return rows = 2;
  case swap:
    return rows = 2 & exchange;
  end;
end;

function reads_west(k: kind_t): boolean;
begin
  return k = shift | k = col_shift;
end;

function writes_east(k: kind_t): boolean;
begin
  return k = shift | k = col_shift;
end;

function reads_col(k: kind_t): boolean;
begin
  return k = col | k = col_shift;
end;

function writes_vertical(r: row_t; k: kind_t): boolean;
begin
  return (k = up & r = 0) | (k = down & r = 1) | k = swap;
end;

function reads_vertical(r: row_t; k: kind_t): boolean;
begin
  return (k = up & r = 1) | (k = down & r = 0) | k = swap;
end;

function same_mailbox(r: row_t; first: kind_t; second: kind_t): boolean;
begin
  return (reads_col(first) & reads_col(second))
    | (reads_west(first) & reads_west(second))
    | (reads_vertical(r, first) & reads_vertical(r, second));
end;

function other(r: row_t): row_t;
begin
  return rows - 1 - r;
end;

function can_complete(r: row_t; c: column_t): boolean;
var k: kind_t;
begin
  k := kind(tile[r][c].execute);
  if reads_west(k) & c > 0 then
    if tile[r][c].west_box = none() then
      return false;
    end;
  end;
  if writes_east(k) & c < columns - 1 then
    if tile[r][c + 1].west_box != none() | tile[r][c].east_out != none() then
      return false;
    end;
  end;
  if reads_col(k) & tile[r][c].col_held = 0 then
    return false;
  end;
  if reads_vertical(r, k) & tile[r][c].vertical_box = none() then
    return false;
  end;
  if writes_vertical(r, k) then
    if tile[other(r)][c].vertical_box != none() | tile[r][c].vertical_out != none() then
      return false;
    end;
  end;
  return true;
end;

function arrives(arrivals: 0..(1 << (rows * columns)) - 1; r: row_t; c: column_t): boolean;
begin
  return ((arrivals >> (r * columns + c)) & 1) = 1;
end;

function takes_col(r: row_t; c: column_t): boolean;
begin
  return tile[r][c].execute != none() & reads_col(kind(tile[r][c].execute))
    & can_complete(r, c);
end;

-- a column word is let in only on the edge at which its read enters E, or
-- while that read waits there. Only whether the word is there when E wants it
-- changes the pipeline, so earlier arrivals would add states and no behavior.
function col_wanted(r: row_t; c: column_t): boolean;
var b: bundle_t;
begin
  if tile[r][c].col_due = 0 then
    return false;
  end;
  if tile[r][c].execute = none() | can_complete(r, c) then
    b := tile[r][c].decode;
  else
    b := tile[r][c].execute;
  end;
  return b != none() & reads_col(kind(b))
    & (tile[r][c].col_held = 0 | takes_col(r, c));
end;

function col_reads(): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..bundles - 1 do
    if reads_col(kind(i)) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_pipes();
begin
  for r: row_t do
    for c: column_t do
      for i: intake_index_t do
        tile[r][c].intake[i] := none();
      end;
      tile[r][c].held := 0;
      tile[r][c].decode := none();
      tile[r][c].execute := none();
      tile[r][c].write := none();
      tile[r][c].retired := 0;
      tile[r][c].stall_req := false;
      tile[r][c].west_box := none();
      tile[r][c].east_out := none();
      tile[r][c].vertical_box := none();
      tile[r][c].vertical_out := none();
      tile[r][c].col_held := 0;
      tile[r][c].col_due := 0;
      tile[r][c].waited := false;
      tile[r][c].prior_waited := false;
    end;
    row[r].sram_address := none();
    row[r].source := none();
    row[r].repeater := none();
    row[r].next_address := 0;
    row[r].playing := false;
  end;
  stall_q := false;
  stall_before := false;
  stall_earlier := false;
end;

startstate "reset"
  undefine program;
  chosen := 0;
  clear_pipes();
end;

-- kernel, one word at a time, then the rows start on one edge
ruleset k: kind_t do
  rule "choose"
    chosen < length & allowed(k)
  ==>
  begin
    program[chosen] := k;
    chosen := chosen + 1;
    if chosen = length then
      for r: row_t do
        row[r].playing := true;
        for c: column_t do
          tile[r][c].col_due := col_reads();
        end;
      end;
    end;
  end;
end;

-- one clk edge, with the column words that arrive on it
ruleset arrivals: 0..(1 << (rows * columns)) - 1 do
  rule "edge"
    chosen = length
    & (exists r: row_t do row[r].playing end)
    & (forall r: row_t do forall c: column_t do
         !arrives(arrivals, r, c)
         | col_wanted(r, c)
       end end)
  ==>
  var
    old_tile: array [row_t] of array [column_t] of tile_t;
    old_row: array [row_t] of row_state_t;
    go: array [row_t] of array [column_t] of boolean;
    hold: array [row_t] of boolean;
    request: boolean;
    stalled_fill: boolean;
    b: bundle_t;
    k: kind_t;
  begin
    old_tile := tile;
    old_row := row;
    request := false;
    for r: row_t do
      hold[r] := stall_q & row[r].playing;
      for c: column_t do
        go[r][c] := tile[r][c].execute != none() & can_complete(r, c);
        if row[r].playing & tile[r][c].stall_req then
          request := true;
        end;
      end;
    end;

    -- boundary registers hand over their fills on every edge
    for r: row_t do
      for c: column_t do
        tile[r][c].east_out := none();
        tile[r][c].vertical_out := none();
      end;
    end;

    -- commits of the bundles leaving E
    for r: row_t do
      for c: column_t do
        if go[r][c] then
          b := old_tile[r][c].execute;
          k := kind(b);
          if reads_west(k) & c > 0 then
            assert old_tile[r][c].west_box = b "word from the west tile lost or duplicated";
            tile[r][c].west_box := none();
          end;
          if reads_col(k) then
            tile[r][c].col_held := tile[r][c].col_held - 1;
          end;
          if reads_vertical(r, k) then
            assert old_tile[r][c].vertical_box = b "word from the other row lost or duplicated";
            tile[r][c].vertical_box := none();
          end;
          if writes_east(k) & c < columns - 1 then
            tile[r][c].east_out := b;
          end;
          if writes_vertical(r, k) then
            tile[r][c].vertical_out := b;
          end;
        end;
      end;
    end;

    -- fills land after the empties of the same edge, whatever the stall
    stalled_fill := false;
    for r: row_t do
      for c: column_t do
        if old_tile[r][c].east_out != none() then
          assert tile[r][c + 1].west_box = none() "fill overwrote a word in the east tile";
          stalled_fill := stalled_fill | hold[r];
          tile[r][c + 1].west_box := old_tile[r][c].east_out;
        end;
        if old_tile[r][c].vertical_out != none() then
          assert tile[other(r)][c].vertical_box = none() "fill overwrote a word in the other row";
          stalled_fill := stalled_fill | hold[r];
          tile[other(r)][c].vertical_box := old_tile[r][c].vertical_out;
        end;
        if arrives(arrivals, r, c) then
          cover hold[r] "column word arrives during a stall";
          tile[r][c].col_held := tile[r][c].col_held + 1;
          tile[r][c].col_due := tile[r][c].col_due - 1;
        end;
      end;
    end;

    cover stalled_fill "fill lands during a stall";

    -- D, E and W move whenever E is empty or its bundle completes
    for r: row_t do
      for c: column_t do
        b := old_tile[r][c].write;
        if b != none() then
          assert b = tile[r][c].retired "bundle retired out of order or twice";
          tile[r][c].retired := tile[r][c].retired + 1;
        end;

        if go[r][c] then
          tile[r][c].write := old_tile[r][c].execute;
          tile[r][c].prior_waited := old_tile[r][c].waited;
          tile[r][c].waited := false;
        else
          tile[r][c].write := none();
        end;

        if old_tile[r][c].execute = none() | go[r][c] then
          tile[r][c].execute := old_tile[r][c].decode;
          if old_tile[r][c].held > 0 then
            tile[r][c].decode := old_tile[r][c].intake[0];
            for i: intake_index_t do
              if i < intake_depth - 1 then
                tile[r][c].intake[i] := old_tile[r][c].intake[i + 1];
              else
                tile[r][c].intake[i] := none();
              end;
            end;
            tile[r][c].held := old_tile[r][c].held - 1;
          else
            tile[r][c].decode := none();
          end;
        else
          b := old_tile[r][c].execute;
          cover b = bundles - 1 & hold[r] "stall while the last bundle waits";
          cover old_tile[r][c].prior_waited & same_mailbox(r, kind(b - 1), kind(b))
            "consecutive reads of one mailbox wait";
          tile[r][c].waited := true;
        end;

        if !hold[r] & old_row[r].repeater != none() then
          assert tile[r][c].held < intake_depth "intake overflow";
          tile[r][c].intake[tile[r][c].held] := old_row[r].repeater;
          tile[r][c].held := tile[r][c].held + 1;
        end;
        cover tile[r][c].held = intake_depth "intake holds three bundles";
        tile[r][c].stall_req := tile[r][c].held >= 2;
      end;
    end;

    -- broadcast stages, held by the stall while the SRAM reads its last address again
    for r: row_t do
      if !hold[r] then
        row[r].repeater := old_row[r].source;
        row[r].source := old_row[r].sram_address;
        if old_row[r].next_address < bundles then
          row[r].sram_address := old_row[r].next_address;
          row[r].next_address := old_row[r].next_address + 1;
        else
          row[r].sram_address := none();
        end;
      else
        cover old_row[r].next_address < bundles "SRAM reads its last address again";
        cover old_row[r].next_address = bundles & old_row[r].repeater != none()
          "stall holds the tail of the kernel";
      end;
    end;

    cover stall_earlier & !stall_before & !stall_q & request "release straight into a new stall";
    stall_earlier := stall_before;
    stall_before := stall_q;
    stall_q := request;

    for r: row_t do
      if forall c: column_t do tile[r][c].retired = bundles end then
        row[r].playing := false;
      end;
    end;
  end;
end;

-- every row has stopped playing
rule "restart"
  chosen = length & (forall r: row_t do !row[r].playing end)
==>
begin
  undefine program;
  chosen := 0;
  clear_pipes();
end;

invariant "finished rows hold nothing"
  forall r: row_t do forall c: column_t do
    row[r].playing | chosen < length
    | (tile[r][c].held = 0 & tile[r][c].decode = none() & tile[r][c].execute = none()
       & tile[r][c].write = none() & tile[r][c].west_box = none()
       & tile[r][c].east_out = none() & tile[r][c].vertical_box = none()
       & tile[r][c].vertical_out = none() & tile[r][c].col_held = 0
       & tile[r][c].col_due = 0 & row[r].repeater = none())
  end end;

-- a tile can drain its E, D and intake, five bundles, past a blocked one
invariant "tiles of a group retire within five bundles of each other"
  forall r: row_t do forall c: column_t do
    forall q: row_t do forall d: column_t do
      tile[r][c].retired <= tile[q][d].retired + 5
    end end
  end end;

cover "tiles five bundles apart"
  exists r: row_t do exists c: column_t do
    exists q: row_t do exists d: column_t do
      tile[r][c].retired = tile[q][d].retired + 5
    end end
  end end;
