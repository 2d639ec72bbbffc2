-- Slice read-add-write pipeline
--
-- One rule firing is one rising edge of clk. Updates enter at odd edges
-- (e0), the macros read at even edges (e1) and write at odd edges (e4), as
-- in the pipeline table of the plan:
--
--   e0  odd   read address register loaded from the second rescale stage
--   e1  even  macro samples the read
--   e2  odd   read data register captures the word
--   e3  even  sum register captures the sum, write address register loaded
--   e4  odd   macro samples the write
--
-- Update n+1 that issues exactly one slot after n on the same record takes
-- the sum register in place of the read data at its e3. There is no other
-- bypass and no stall.
--
-- Left out:
--   the rescale stages, the queue and the flush sweep (the link model
--   covers the sweep order); COUNT, the sticky bits and the top chunk's
--   overflow; every chunk but two. A record holds two one-bit chunks with
--   their saved carries, so its value is kept modulo 8 and the addends are
--   +1 and -1 (two-bit two's complement 1 and 3).
--   The macro is four records in two banks of two addresses (bank r[0],
--   address r[1]), enough for a collision on one record, on one bank and
--   across banks.
--
-- Decisions:
--   The macro output holds the word read at e1 until the read data
--   register takes it at e2, and only the bank of the update is captured.
--   The forward select compares the update's record with the write address
--   register and a flag that a write took place at the previous edge, so it
--   fires exactly when the update issued one slot after the writer.
--   With SHARED_ADDRESS true the macros take both the read and the write
--   address from the read address register, loaded at e0 only, which is the
--   single address register of the design review. That variant must fail
--   the check that a write lands in its own record.
--
-- Counterexample of the shared variant (single thread, 180 states):
--   update n on record 0 and update n+1 on record 1, issued one slot later,
--   so n's sum is written into record 1 (bank 1, address 0) at n's e4.
--   The fault does not need both records in one bank.

const
  SHARED_ADDRESS: false;

type
  bit_t: 0..1;
  bank_t: 0..1;
  address_t: 0..1;
  record_t: 0..3;
  addend_t: 0..3;
  residue_t: 0..7;

  word_t: record
    chunk0: bit_t;
    carry0: bit_t;
    chunk1: bit_t;
    carry1: bit_t;
  end;

  update_t: record
    target: record_t;
    addend: addend_t;
  end;

var
  odd: boolean;
  memory: array [bank_t] of array [address_t] of word_t;

  -- Address registers
  read_bank: bank_t;
  read_address: address_t;
  write_bank: bank_t;
  write_address: address_t;

  -- Datapath registers
  macro_out: array [bank_t] of word_t;
  read_data: word_t;
  sum: word_t;
  written: boolean;

  -- Updates in flight, named by the last edge they passed
  after_e0: update_t;
  after_e1: update_t;
  after_e2: update_t;
  after_e3: update_t;
  valid_e0: boolean;
  valid_e1: boolean;
  valid_e2: boolean;
  valid_e3: boolean;

  -- Sum of issued addends per record
  expected: array [record_t] of residue_t;

function bank_of(r: record_t): bank_t;
begin
  return r % 2;
end;

function address_of(r: record_t): address_t;
begin
  return r / 2;
end;

function value_of(w: word_t): residue_t;
begin
  return (w.chunk0 + 2 * w.carry0 + 2 * (w.chunk1 - 2 * w.carry1) + 8) % 8;
end;

function signed_addend(a: addend_t): residue_t;
begin
  return (a % 2 - 2 * (a / 2) + 8) % 8;
end;

-- Add one chunk pair with the saved carry below, as the slice adder does
function add(w: word_t; a: addend_t): word_t;
var
  result: word_t;
  low: 0..2;
  top: -3..2;
begin
  low := w.chunk0 + a % 2;
  result.chunk0 := low % 2;
  result.carry0 := low / 2;
  top := (w.chunk1 - 2 * w.carry1) - a / 2 + w.carry0;
  result.chunk1 := (top + 4) % 2;
  result.carry1 := ((top + 4) % 4) / 2;
  return result;
end;

procedure odd_edge(issue: boolean; target: record_t; addend: addend_t);
var
  bank: bank_t;
  address: address_t;
begin
  -- Write the sum of the update after e3
  written := valid_e3;
  if valid_e3 then
    if SHARED_ADDRESS then
      bank := read_bank;
      address := read_address;
    else
      bank := write_bank;
      address := write_address;
    endif;
    assert bank = bank_of(after_e3.target) & address = address_of(after_e3.target) "write lands in its own record";
    memory[bank][address] := sum;
    valid_e3 := false;
    undefine after_e3;
  endif;

  -- Capture the read data
  if valid_e1 then
    read_data := macro_out[bank_of(after_e1.target)];
    after_e2 := after_e1;
    valid_e2 := true;
    valid_e1 := false;
    undefine after_e1;
  endif;
  undefine macro_out;

  -- Issue into the read address register
  if issue then
    read_bank := bank_of(target);
    read_address := address_of(target);
    after_e0.target := target;
    after_e0.addend := addend;
    valid_e0 := true;
    expected[target] := (expected[target] + signed_addend(addend)) % 8;
  elsif !SHARED_ADDRESS | !(valid_e0 | valid_e1 | valid_e2 | valid_e3) then
    undefine read_bank;
    undefine read_address;
  endif;
end;

procedure even_edge();
var
  base: word_t;
begin
  -- Add, forwarding the sum that was written at the previous edge
  if valid_e2 then
    if written & write_bank = bank_of(after_e2.target) & write_address = address_of(after_e2.target) then
      base := sum;
    else
      base := read_data;
    endif;
    sum := add(base, after_e2.addend);
    write_bank := bank_of(after_e2.target);
    write_address := address_of(after_e2.target);
    after_e3 := after_e2;
    valid_e3 := true;
    valid_e2 := false;
    undefine after_e2;
  elsif !valid_e3 then
    undefine sum;
    undefine write_bank;
    undefine write_address;
  endif;
  undefine read_data;
  written := false;

  -- Read the macro
  if valid_e0 then
    macro_out[read_bank] := memory[read_bank][read_address];
    after_e1 := after_e0;
    valid_e1 := true;
    valid_e0 := false;
    undefine after_e0;
    if !SHARED_ADDRESS then
      undefine read_bank;
      undefine read_address;
    endif;
  endif;
end;

startstate "after the reset sweep"
begin
  odd := true;
  for b: bank_t do
    for a: address_t do
      memory[b][a].chunk0 := 0;
      memory[b][a].carry0 := 0;
      memory[b][a].chunk1 := 0;
      memory[b][a].carry1 := 0;
    endfor;
  endfor;
  for r: record_t do
    expected[r] := 0;
  endfor;
  written := false;
  valid_e0 := false;
  valid_e1 := false;
  valid_e2 := false;
  valid_e3 := false;
  undefine read_bank;
  undefine read_address;
  undefine write_bank;
  undefine write_address;
  undefine macro_out;
  undefine read_data;
  undefine sum;
  undefine after_e0;
  undefine after_e1;
  undefine after_e2;
  undefine after_e3;
end;

ruleset target: record_t; addend: addend_t do
  rule "odd edge with an update issued"
    odd & addend % 2 = 1
  ==>
  begin
    odd_edge(true, target, addend);
    odd := false;
  end;
end;

rule "odd edge without an update"
  odd
==>
begin
  odd_edge(false, 0, 0);
  odd := false;
end;

rule "even edge"
  !odd
==>
begin
  even_edge();
  odd := true;
end;

invariant "every record holds the sum of its updates"
  (valid_e0 | valid_e1 | valid_e2 | valid_e3) |
  forall r: record_t do
    value_of(memory[bank_of(r)][address_of(r)]) = expected[r]
  endforall;

liveness "the pipeline drains"
  !(valid_e0 | valid_e1 | valid_e2 | valid_e3);
