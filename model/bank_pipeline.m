-- Bank partition of the reduce engine: one protection block, cycle by cycle

const
  -- one protection block; keys 0 and 1 share bucket 0, key 2 is bucket 1
  BUCKETS: 2;
  KEYS: 2;
  KEY_COUNT: 3;

  -- accepted updates and upsets per run; MASKS is 2 to the UPDATES
  UPDATES: 4;
  MASKS: 16;
  UPSETS: 2;

  FIFO_DEPTH: 2;
  EVICT_DEPTH: 2;
  BUCKET_SETS: 4;
  KEY_SRAM: 0;
  LANE_SRAM: 1;
  IGNORE_CYCLES: 3;

type
  bucket_t: 0..BUCKETS - 1;
  count_t: 0..BUCKETS;
  bucket_set_t: 0..BUCKET_SETS - 1;
  keybit_t: 0..KEYS - 1;
  key_index_t: 0..KEY_COUNT - 1;
  id_t: 0..UPDATES - 1;
  ids_t: 0..UPDATES;
  mask_t: 0..MASKS - 1;
  data_t: 0..3;
  bit_t: 0..1;
  check_t: 0..7;
  sram_t: 0..1;
  flip_t: 0..3;
  slot_t: 1..6;
  stage_t: enum { B1, R, C, A1, A2, A3, W };
  kind_t: enum { UPDATE, SWEEP };
  source_t: enum { FROM_SRAM, FROM_A3, FROM_WRITE };
  fate_t: enum { UNUSED, PENDING, LEFT, LOST };
  recovery_t: enum { REC_IDLE, REC_DRAIN, REC_SCAN, REC_FIX, REC_LOSE, REC_REBUILD };
  flush_t: enum { FLUSH_OPEN, FLUSH_CLOSING, FLUSH_WAIT };

  -- key word data: bit 0 key, bit 1 valid; lane word data: the two-bit sum
  word_t: record
    data: data_t;
    parity: bit_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    bucket: bucket_t;
    key: keybit_t;
    grad: bit_t;
    id: id_t;
    source: source_t;
    keyword: word_t;
    laneword: word_t;
    readmask: mask_t;
    parity_error: boolean;
    evict: boolean;
    hit: boolean;
    oldkey: data_t;
    oldsum: data_t;
    newkey: data_t;
    newsum: data_t;
    newmask: mask_t;
    writelane: boolean;
  end;

  entry_t: record
    bucket: bucket_t;
    key: keybit_t;
    grad: bit_t;
    id: id_t;
  end;

  row_t: record
    bucket: bucket_t;
    key: keybit_t;
    sum: data_t;
    mask: mask_t;
  end;

var
  -- SRAM words and shared check bits
  sram: array[bucket_t] of array[sram_t] of word_t;
  check: array[sram_t] of check_t;

  -- input FIFO, kept from the free pointer: entries below fifo_issued are
  -- between the free and read pointers, the rest up to fifo_used are unread
  fifo: array[0..FIFO_DEPTH - 1] of entry_t;
  fifo_used: 0..FIFO_DEPTH;
  fifo_issued: 0..FIFO_DEPTH;
  credit_out: boolean;

  pipe: array[stage_t] of op_t;
  reserved: array[slot_t] of boolean;

  evict: array[0..EVICT_DEPTH - 1] of row_t;
  evict_used: 0..EVICT_DEPTH;
  avail_out: boolean;
  grant_pin: boolean;

  sweep_active: boolean;
  sweep_issue: count_t;
  sweep_commit: count_t;
  flush_pin: boolean;
  flush_done: boolean;
  idle_out: boolean;

  rec: recovery_t;
  rec_bucket: count_t;
  rec_bad: array[sram_t] of 0..2;
  rec_badset: array[sram_t] of bucket_set_t;
  rec_word: array[sram_t] of word_t;
  rec_sum: array[sram_t] of check_t;
  rec_lose: bucket_set_t;

  -- top side: distributor credits, arbiter and flush sequencer
  credits: 0..FIFO_DEPTH;
  rows_announced: 0..EVICT_DEPTH;
  grant_top: boolean;
  flush_state: flush_t;
  flush_out: boolean;
  flush_wait: 0..IGNORE_CYCLES;

  -- ghost state: acceptance numbers, how each update ended, the updates
  -- each row holds (one bit per acceptance number) and pending upsets
  next_id: ids_t;
  fate: array[id_t] of fate_t;
  id_bucket: array[id_t] of bucket_t;
  id_key: array[id_t] of keybit_t;
  id_grad: array[id_t] of bit_t;
  rowmask: array[bucket_t] of mask_t;
  flip: array[bucket_t] of array[sram_t] of flip_t;
  upsets: 0..UPSETS;

-- Word helpers

function parity(d: 0..3): bit_t;
begin
  return ((d & 1) + ((d >> 1) & 1)) % 2;
end;

-- data bit 0 sits at Hamming position 3, bit 1 at position 5
function hamming(d: 0..3): check_t;
begin
  return ((d & 1) * 3) ^ (((d >> 1) & 1) * 5);
end;

function make_word(d: 0..3): word_t;
var w: word_t;
begin
  w.data := d;
  w.parity := parity(d);
  return w;
end;

function bad(w: word_t): boolean;
begin
  return w.parity != parity(w.data);
end;

function valid_key(d: 0..3): boolean;
begin
  return d >= 2;
end;

-- Sets of updates and buckets. The bitwise operators sit in functions with
-- plain range parameters because rumur reads & and | on a named range type
-- as the logical operators.

function member(mask: 0..MASKS - 1; i: 0..UPDATES - 1): boolean;
begin
  return ((mask >> i) & 1) = 1;
end;

function bit_of(i: 0..UPDATES - 1): mask_t;
begin
  return 1 << i;
end;

function mask_union(a: 0..MASKS - 1; b: 0..MASKS - 1): mask_t;
begin
  return a | b;
end;

function set_has(set: 0..BUCKET_SETS - 1; b: 0..BUCKETS - 1): boolean;
begin
  return ((set >> b) & 1) = 1;
end;

function set_with(set: 0..BUCKET_SETS - 1; b: 0..BUCKETS - 1): bucket_set_t;
begin
  return set | (1 << b);
end;

function set_union(a: 0..BUCKET_SETS - 1; b: 0..BUCKET_SETS - 1): bucket_set_t;
begin
  return a | b;
end;

function set_without(set: 0..BUCKET_SETS - 1; b: 0..BUCKETS - 1): bucket_set_t;
begin
  return set & (BUCKET_SETS - 1 - (1 << b));
end;

function set_single(set: 0..BUCKET_SETS - 1; b: 0..BUCKETS - 1): boolean;
begin
  return set = (1 << b);
end;

-- stored data with a pending upset undone
function intended(b: bucket_t; s: sram_t): data_t;
var d: data_t;
begin
  d := sram[b][s].data;
  if flip[b][s] = 1 then
    return d ^ 1;
  elsif flip[b][s] = 2 then
    return d ^ 2;
  end;
  return d;
end;

-- Abstract sum: two generators of the dihedral group on four values. Neither
-- has a fixed point and they do not commute, so a lost, doubled or swapped
-- update always changes the result.
function accumulate(sum: 0..3; grad: 0..1): data_t;
begin
  if grad = 0 then
    return (sum + 1) % 4;
  end;
  return 3 - sum;
end;

function expected(mask: 0..MASKS - 1): data_t;
var sum: data_t;
begin
  sum := 0;
  for i: id_t do
    if member(mask, i) then
      sum := accumulate(sum, id_grad[i]);
    end;
  end;
  return sum;
end;

function pipeline_empty(): boolean;
begin
  return !pipe[B1].valid & !pipe[R].valid & !pipe[C].valid
       & !pipe[A1].valid & !pipe[A2].valid & !pipe[A3].valid;
end;

-- eviction buffer entries in use plus operations that may still evict
function claims(): 0..EVICT_DEPTH + 3;
var count: 0..EVICT_DEPTH + 3;
begin
  count := evict_used;
  if pipe[B1].valid then
    count := count + 1;
  end;
  if pipe[R].valid then
    count := count + 1;
  end;
  if pipe[C].valid then
    if pipe[C].evict then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return fifo_used = 0 & pipeline_empty() & rec = REC_IDLE & evict_used = 0
       & rows_announced = 0 & !grant_top & !grant_pin & !avail_out;
end;

procedure retire(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_recovery();
begin
  rec_bucket := 0;
  rec_lose := 0;
  for s: sram_t do
    rec_bad[s] := 0;
    rec_badset[s] := 0;
    rec_sum[s] := 0;
    undefine rec_word[s];
  end;
end;

-- Checks

procedure leave(row: row_t);
var last: id_t;
begin
  assert row.mask != 0 "row leaves with no update";
  for i: id_t do
    if member(row.mask, i) then
      last := i;
    end;
  end;
  for i: id_t do
    if member(row.mask, i) then
      assert fate[i] = PENDING & id_bucket[i] = row.bucket & id_key[i] = row.key
        "row holds an update of another key or one that already ended";
    elsif i < last & fate[i] = PENDING then
      assert id_bucket[i] != row.bucket | id_key[i] != row.key
        "row leaves without an earlier update of its key";
    end;
  end;
  assert row.sum = expected(row.mask) "row sum differs from its updates in order";
  for i: id_t do
    if member(row.mask, i) then
      fate[i] := LEFT;
    end;
  end;
end;

function rows_consistent(): boolean;
var holders: 0..BUCKETS;
begin
  for b: bucket_t do
    if valid_key(intended(b, KEY_SRAM)) != (rowmask[b] != 0) then
      return false;
    end;
    if rowmask[b] != 0 & intended(b, LANE_SRAM) != expected(rowmask[b]) then
      return false;
    end;
    for i: id_t do
      if member(rowmask[b], i) then
        if id_bucket[i] != b | id_key[i] != (intended(b, KEY_SRAM) % 2) then
          return false;
        end;
      end;
    end;
  end;
  for i: id_t do
    holders := 0;
    for b: bucket_t do
      if member(rowmask[b], i) then
        holders := holders + 1;
      end;
    end;
    if fate[i] = PENDING & holders != 1 then
      return false;
    end;
    if fate[i] != PENDING & holders != 0 then
      return false;
    end;
  end;
  return true;
end;

function check_bits_consistent(): boolean;
var sum: check_t;
begin
  for s: sram_t do
    sum := 0;
    for b: bucket_t do
      sum := sum ^ hamming(intended(b, s));
    end;
    if sum != check[s] then
      return false;
    end;
  end;
  return true;
end;

procedure flush_check();
begin
  for i: id_t do
    assert fate[i] != PENDING "flush done with an update still in the bank";
  end;
  for b: bucket_t do
    assert !valid_key(intended(b, KEY_SRAM)) & rowmask[b] = 0 "flush done with a valid row";
  end;
end;

-- Write stage: all words of the row, check bits by H(old) ^ H(new)
procedure write_row(op: op_t);
begin
  sram[op.bucket][KEY_SRAM] := make_word(op.newkey);
  flip[op.bucket][KEY_SRAM] := 0;
  check[KEY_SRAM] := check[KEY_SRAM] ^ hamming(op.oldkey) ^ hamming(op.newkey);
  if op.writelane then
    sram[op.bucket][LANE_SRAM] := make_word(op.newsum);
    flip[op.bucket][LANE_SRAM] := 0;
    check[LANE_SRAM] := check[LANE_SRAM] ^ hamming(op.oldsum) ^ hamming(op.newsum);
  end;
  rowmask[op.bucket] := op.newmask;
end;

-- One rising edge of core_clk. Every register is loaded from the values
-- before the edge, which the procedure reads from its own copies.
procedure clock(sends: 0..2; first: entry_t; second: entry_t; grant: boolean; request: boolean);
var
  p: array[stage_t] of op_t;
  r: array[slot_t] of boolean;
  op: op_t;
  squash: boolean;
  free: boolean;
  issued: boolean;
  issued_update: boolean;
  push: boolean;
  pushed: row_t;
  oldkey: data_t;
  oldsum: data_t;
  oldmask: mask_t;
  claimed: 0..EVICT_DEPTH + 3;
  used: 0..FIFO_DEPTH;
  syndrome: check_t;
  fixed: word_t;
  target: bucket_t;
  was_idle: boolean;
  was_flush_pin: boolean;
  was_flush_done: boolean;
  was_flush_out: boolean;
  was_credit: boolean;
  was_avail: boolean;
  was_grant_top: boolean;
  was_grant_pin: boolean;
  was_commit: count_t;
  was_evict_used: 0..EVICT_DEPTH;
  was_rec: recovery_t;
begin
  p := pipe;
  r := reserved;
  was_idle := idle_out;
  was_flush_pin := flush_pin;
  was_flush_done := flush_done;
  was_flush_out := flush_out;
  was_credit := credit_out;
  was_avail := avail_out;
  was_grant_top := grant_top;
  was_grant_pin := grant_pin;
  was_commit := sweep_commit;
  was_evict_used := evict_used;
  was_rec := rec;
  claimed := claims();

  squash := false;
  if p[C].valid then
    squash := p[C].parity_error;
  end;
  free := false;
  issued := false;
  issued_update := false;
  push := false;

  -- single port: an access needs its reserved slot
  if p[B1].valid | p[A3].valid then
    assert r[1] "SRAM access without a reserved slot";
  end;
  assert !(p[B1].valid & p[A3].valid) "read and write in one slot";

  -- W
  if p[A3].valid then
    write_row(p[A3]);
    op := p[A3];
    undefine op.kind;
    undefine op.oldkey;
    undefine op.oldsum;
    undefine op.writelane;
    pipe[W] := op;
  else
    retire(pipe[W]);
  end;

  -- A2, A3
  pipe[A3] := p[A2];
  pipe[A2] := p[A1];

  -- A1: operand mux, add, eviction
  if p[C].valid & !squash then
    op := p[C];
    switch op.source
    case FROM_SRAM:
      oldsum := op.laneword.data;
      oldmask := op.readmask;
    case FROM_A3:
      oldsum := p[A3].newsum;
      oldmask := p[A3].newmask;
    case FROM_WRITE:
      oldsum := p[W].newsum;
      oldmask := p[W].newmask;
    end;
    op.oldsum := oldsum;
    if op.kind = UPDATE then
      if op.hit then
        assert oldmask < bit_of(op.id) "update added after a younger one";
        op.newsum := accumulate(oldsum, op.grad);
        op.newmask := mask_union(oldmask, bit_of(op.id));
      else
        op.newsum := accumulate(0, op.grad);
        op.newmask := bit_of(op.id);
      end;
      op.newkey := op.key + 2;
      op.writelane := true;
      free := true;
    else
      op.newkey := 0;
      op.newsum := oldsum;
      op.newmask := 0;
      op.writelane := false;
      sweep_commit := sweep_commit + 1;
    end;
    if op.evict then
      push := true;
      pushed.bucket := op.bucket;
      pushed.key := op.oldkey % 2;
      pushed.sum := oldsum;
      pushed.mask := oldmask;
    end;
    undefine op.key;
    undefine op.grad;
    undefine op.id;
    undefine op.source;
    undefine op.laneword;
    undefine op.readmask;
    undefine op.parity_error;
    undefine op.evict;
    undefine op.hit;
    pipe[A1] := op;
  else
    retire(pipe[A1]);
  end;

  -- C: parity check, tag compare; key and valid come with the forwarded row
  if p[R].valid & !squash then
    op := p[R];
    switch op.source
    case FROM_SRAM:
      oldkey := op.keyword.data;
      op.parity_error := bad(op.keyword) | bad(op.laneword);
    case FROM_A3:
      oldkey := p[A2].newkey;
      op.parity_error := false;
    case FROM_WRITE:
      oldkey := p[A3].newkey;
      op.parity_error := false;
    end;
    op.oldkey := oldkey;
    if op.kind = UPDATE then
      op.hit := valid_key(oldkey) & (oldkey % 2) = op.key;
      op.evict := valid_key(oldkey) & (oldkey % 2) != op.key;
    else
      op.hit := false;
      op.evict := valid_key(oldkey);
    end;
    undefine op.keyword;
    pipe[C] := op;
  else
    retire(pipe[C]);
  end;

  -- R: all words of the bucket; a forwarded row ignores them
  if p[B1].valid & !squash then
    op := p[B1];
    if op.source = FROM_SRAM then
      op.keyword := sram[op.bucket][KEY_SRAM];
      op.laneword := sram[op.bucket][LANE_SRAM];
      op.readmask := rowmask[op.bucket];
    end;
    pipe[R] := op;
  else
    retire(pipe[R]);
  end;

  -- B1: issue
  retire(op);
  if !squash & was_rec = REC_IDLE then
    if sweep_active & sweep_issue < BUCKETS then
      op.valid := true;
      op.kind := SWEEP;
      op.bucket := sweep_issue;
    elsif fifo_issued < fifo_used then
      op.valid := true;
      op.kind := UPDATE;
      op.bucket := fifo[fifo_issued].bucket;
      op.key := fifo[fifo_issued].key;
      op.grad := fifo[fifo_issued].grad;
      op.id := fifo[fifo_issued].id;
    end;
  end;
  if op.valid then
    if r[2] | claimed >= EVICT_DEPTH
       | (p[B1].valid & p[B1].bucket = op.bucket)
       | (p[R].valid & p[R].bucket = op.bucket) then
      retire(op);
    end;
  end;
  if op.valid then
    issued := true;
    if p[C].valid & p[C].bucket = op.bucket then
      op.source := FROM_A3;
    elsif p[A1].valid & p[A1].bucket = op.bucket then
      op.source := FROM_WRITE;
    else
      assert !(p[A2].valid & p[A2].bucket = op.bucket) "same bucket issued five cycles apart";
      op.source := FROM_SRAM;
    end;
    if op.kind = SWEEP then
      sweep_issue := sweep_issue + 1;
    else
      issued_update := true;
    end;
  end;
  pipe[B1] := op;

  -- reservation shift register: read at issue + 1, write at issue + 6
  for i := 1 to 5 do
    reserved[i] := r[i + 1];
  end;
  reserved[6] := false;
  if issued then
    reserved[1] := true;
    reserved[6] := true;
  end;

  -- squash: the failing operation and every younger one
  if squash then
    fifo_issued := 0;
    sweep_issue := was_commit;
  end;

  -- input FIFO: free at C, read at issue, write from the two streams
  used := fifo_used;
  if free then
    assert fifo_issued >= 1 "free of an entry that was not issued";
    for i := 0 to FIFO_DEPTH - 2 do
      fifo[i] := fifo[i + 1];
    end;
    undefine fifo[FIFO_DEPTH - 1];
    used := used - 1;
    fifo_issued := fifo_issued - 1;
  end;
  if issued_update then
    fifo_issued := fifo_issued + 1;
  end;
  if sends > 0 then
    assert fifo_used + sends <= FIFO_DEPTH "input FIFO overflow";
    fifo[used] := first;
    used := used + 1;
    if sends = 2 then
      fifo[used] := second;
      used := used + 1;
    end;
  end;
  fifo_used := used;
  credit_out := free;

  -- eviction buffer: pop on the pin grant, push at A1
  if was_grant_pin then
    assert evict_used > 0 "grant with an empty eviction buffer";
    leave(evict[0]);
    for i := 0 to EVICT_DEPTH - 2 do
      evict[i] := evict[i + 1];
    end;
    undefine evict[EVICT_DEPTH - 1];
    evict_used := evict_used - 1;
  end;
  if push then
    assert evict_used < EVICT_DEPTH "eviction buffer overflow";
    evict[evict_used] := pushed;
    evict_used := evict_used + 1;
  end;
  avail_out := push;
  grant_pin := was_grant_top;

  -- recovery sequencer
  switch was_rec
  case REC_IDLE:
    if squash then
      rec := REC_DRAIN;
    end;
  case REC_DRAIN:
    if !(p[B1].valid | p[R].valid | p[C].valid | p[A1].valid | p[A2].valid | p[A3].valid) then
      clear_recovery();
      rec := REC_SCAN;
    end;
  case REC_SCAN:
    if !r[1] then
      for s: sram_t do
        if bad(sram[rec_bucket][s]) then
          if rec_bad[s] < 2 then
            rec_bad[s] := rec_bad[s] + 1;
          end;
          rec_badset[s] := set_with(rec_badset[s], rec_bucket);
          rec_word[s] := sram[rec_bucket][s];
        end;
        rec_sum[s] := rec_sum[s] ^ hamming(sram[rec_bucket][s].data);
      end;
      rec_bucket := rec_bucket + 1;
      if rec_bucket = BUCKETS then
        rec_bucket := 0;
        rec := REC_FIX;
      end;
    end;
  case REC_FIX:
    if !r[1] then
      for s: sram_t do
        if rec_bad[s] = 1 then
          syndrome := check[s] ^ rec_sum[s];
          fixed := rec_word[s];
          if syndrome = 0 then
            fixed.parity := 1 - fixed.parity;
          elsif syndrome = 3 then
            fixed.data := fixed.data ^ 1;
          elsif syndrome = 5 then
            fixed.data := fixed.data ^ 2;
          else
            rec_lose := set_union(rec_lose, rec_badset[s]);
            undefine fixed;
          end;
          if !isundefined(fixed.data) then
            for b: bucket_t do
              if set_single(rec_badset[s], b) then
                target := b;
              end;
            end;
            assert fixed.data = intended(target, s) & !bad(fixed) "correction writes a wrong word";
            sram[target][s] := fixed;
            flip[target][s] := 0;
          end;
        elsif rec_bad[s] = 2 then
          rec_lose := set_union(rec_lose, rec_badset[s]);
        end;
      end;
      rec_bucket := 0;
      if rec_lose != 0 then
        rec := REC_LOSE;
      else
        clear_recovery();
        rec := REC_IDLE;
      end;
    end;
  case REC_LOSE:
    if !r[1] then
      for b: bucket_t do
        if set_has(rec_lose, b) then
          target := b;
        end;
      end;
      for s: sram_t do
        sram[target][s] := make_word(0);
        flip[target][s] := 0;
      end;
      for i: id_t do
        if member(rowmask[target], i) then
          fate[i] := LOST;
        end;
      end;
      rowmask[target] := 0;
      rec_lose := set_without(rec_lose, target);
      if rec_lose = 0 then
        for s: sram_t do
          rec_sum[s] := 0;
        end;
        rec := REC_REBUILD;
      end;
    end;
  -- A word that fails parity here has no check bits to correct it by, so
  -- its row is lost as well and the rebuild starts again.
  case REC_REBUILD:
    if !r[1] then
      for s: sram_t do
        if bad(sram[rec_bucket][s]) then
          rec_lose := set_with(rec_lose, rec_bucket);
        end;
        rec_sum[s] := rec_sum[s] ^ hamming(sram[rec_bucket][s].data);
      end;
      rec_bucket := rec_bucket + 1;
      if rec_lose != 0 then
        rec_bucket := 0;
        rec := REC_LOSE;
      elsif rec_bucket = BUCKETS then
        for s: sram_t do
          check[s] := rec_sum[s];
        end;
        clear_recovery();
        rec := REC_IDLE;
      end;
    end;
  end;

  -- flush: pin register, sweep start, done
  if was_flush_pin then
    sweep_active := true;
    sweep_issue := 0;
    sweep_commit := 0;
    flush_done := false;
  elsif sweep_active & was_commit = BUCKETS & was_rec = REC_IDLE & was_evict_used = 0
        & !p[B1].valid & !p[R].valid & !p[C].valid & !p[A1].valid & !p[A2].valid & !p[A3].valid then
    sweep_active := false;
    sweep_issue := 0;
    sweep_commit := 0;
    flush_done := true;
  end;
  flush_pin := was_flush_out;
  idle_out := fifo_used = 0 & pipeline_empty() & rec = REC_IDLE;

  -- top: credits, arbiter, flush sequencer
  credits := credits - sends;
  if was_credit then
    credits := credits + 1;
  end;
  if was_avail then
    rows_announced := rows_announced + 1;
  end;
  if grant then
    rows_announced := rows_announced - 1;
  end;
  grant_top := grant;

  switch flush_state
  case FLUSH_OPEN:
    if request then
      flush_state := FLUSH_CLOSING;
    end;
  case FLUSH_CLOSING:
    if was_idle then
      flush_out := true;
      flush_wait := IGNORE_CYCLES;
      flush_state := FLUSH_WAIT;
    end;
  case FLUSH_WAIT:
    flush_out := false;
    if flush_wait > 0 then
      flush_wait := flush_wait - 1;
    elsif was_flush_done then
      flush_check();
      flush_state := FLUSH_OPEN;
    end;
  end;
end;

function new_entry(k: key_index_t; id: ids_t): entry_t;
var e: entry_t;
begin
  e.bucket := k / KEYS;
  e.key := k % KEYS;
  e.grad := id % 2;
  e.id := id;
  return e;
end;

procedure accept(e: entry_t);
begin
  fate[e.id] := PENDING;
  id_bucket[e.id] := e.bucket;
  id_key[e.id] := e.key;
  id_grad[e.id] := e.grad;
end;

startstate
begin
  for b: bucket_t do
    for s: sram_t do
      sram[b][s] := make_word(0);
      flip[b][s] := 0;
    end;
    rowmask[b] := 0;
  end;
  for s: sram_t do
    check[s] := 0;
  end;
  undefine fifo;
  fifo_used := 0;
  fifo_issued := 0;
  credit_out := false;
  for s: stage_t do
    retire(pipe[s]);
  end;
  for i: slot_t do
    reserved[i] := false;
  end;
  undefine evict;
  evict_used := 0;
  avail_out := false;
  grant_pin := false;
  sweep_active := false;
  sweep_issue := 0;
  sweep_commit := 0;
  flush_pin := false;
  flush_done := false;
  idle_out := true;
  rec := REC_IDLE;
  clear_recovery();
  credits := FIFO_DEPTH;
  rows_announced := 0;
  grant_top := false;
  flush_state := FLUSH_OPEN;
  flush_out := false;
  flush_wait := 0;
  next_id := 0;
  for i: id_t do
    fate[i] := UNUSED;
  end;
  undefine id_bucket;
  undefine id_key;
  undefine id_grad;
  upsets := 0;
end;

-- Stimulus at one edge: no update, one update, or two already in acceptance
-- order (upd1_first only picks which stream is written first); an arbiter
-- grant; a flush request. Gradients alternate with the acceptance number, so
-- neighbours in a row always differ.

ruleset grant: boolean; request: boolean do
  rule "edge"
    (!grant | rows_announced > 0) & (!request | flush_state = FLUSH_OPEN)
  ==>
  var none: entry_t;
  begin
    undefine none;
    clock(0, none, none, grant, request);
  end;
end;

ruleset k: key_index_t; grant: boolean; request: boolean do
  rule "edge, one update"
    flush_state = FLUSH_OPEN & credits >= 1 & next_id < UPDATES
    & (!grant | rows_announced > 0)
  ==>
  var e: entry_t;
      none: entry_t;
  begin
    undefine none;
    e := new_entry(k, next_id);
    accept(e);
    next_id := next_id + 1;
    clock(1, e, none, grant, request);
  end;
end;

ruleset k0: key_index_t; k1: key_index_t; grant: boolean; request: boolean do
  rule "edge, two updates"
    flush_state = FLUSH_OPEN & credits >= 2 & next_id + 2 <= UPDATES
    & (!grant | rows_announced > 0)
  ==>
  var older: entry_t;
      younger: entry_t;
  begin
    older := new_entry(k0, next_id);
    younger := new_entry(k1, next_id + 1);
    accept(older);
    accept(younger);
    next_id := next_id + 2;
    clock(2, older, younger, grant, request);
  end;
end;

-- single-bit upset in a stored word, at most one pending per word
ruleset b: bucket_t; s: sram_t; position: 1..3 do
  rule "upset"
    upsets < UPSETS & flip[b][s] = 0
  ==>
  begin
    if position = 1 then
      sram[b][s].data := sram[b][s].data ^ 1;
    elsif position = 2 then
      sram[b][s].data := sram[b][s].data ^ 2;
    else
      sram[b][s].parity := 1 - sram[b][s].parity;
    end;
    flip[b][s] := position;
    upsets := upsets + 1;
  end;
end;

invariant "check bits match the block"
  rec = REC_LOSE | rec = REC_REBUILD | check_bits_consistent();

invariant "every update is held once when the bank is quiet"
  !quiet() | rows_consistent();

liveness "pipeline drains"
  quiet() & flush_state = FLUSH_OPEN;

-- Coverage: each of these must be reached, or the checks above prove little

function checking(kind: kind_t; source: source_t): boolean;
begin
  if !pipe[C].valid then
    return false;
  end;
  return pipe[C].kind = kind & pipe[C].source = source;
end;

cover "repeat hit forwarded from A3"
  checking(UPDATE, FROM_A3) & pipe[C].hit;

cover "repeat hit forwarded from the write copy"
  checking(UPDATE, FROM_WRITE) & pipe[C].hit;

cover "forwarded row evicted"
  (checking(UPDATE, FROM_A3) | checking(UPDATE, FROM_WRITE)) & pipe[C].evict;

cover "update squashed by a parity error"
  checking(UPDATE, FROM_SRAM) & pipe[C].parity_error;

cover "sweep squashed by a parity error"
  checking(SWEEP, FROM_SRAM) & pipe[C].parity_error;

cover "word corrected"
  rec = REC_FIX & (rec_bad[KEY_SRAM] = 1 | rec_bad[LANE_SRAM] = 1);

cover "row lost"
  rec = REC_LOSE;

cover "input FIFO full"
  fifo_used = FIFO_DEPTH;

cover "update waits for an eviction claim"
  fifo_issued < fifo_used & claims() >= EVICT_DEPTH & !reserved[2];

cover "flush done"
  flush_state = FLUSH_WAIT & flush_wait = 0 & flush_done;
