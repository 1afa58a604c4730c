-- Egress of the reduce engine: credits, link reset, core reset and flush, cycle by cycle

const
  -- EGRESS_CREDITS, staging entries, banks and eviction buffer rows a bank
  CREDITS: 2;
  STAGING: 2;
  BANKS: 2;
  BANK_ROWS: 2;

  -- rows and resets per run
  ROWS: 3;
  CORE_RESETS: 1;
  LINK_RESETS: 2;

  -- shortest reset pulse, in core_clk cycles, and the synchronizer's two edges
  MIN_LOW: 2;
  WINDOW: 2;
  IGNORE_CYCLES: 3;

type
  bank_t: 0..BANKS - 1;
  credit_t: 0..CREDITS;
  staging_t: 0..STAGING;
  rows_t: 0..BANK_ROWS;
  grant_t: 0..BANKS;
  since_t: 0..WINDOW;
  adapter_t: enum { LINK_UP, LINK_RESET };
  bank_state_t: enum { BANK_RUN, BANK_SWEEP, BANK_EMPTYING };
  sequencer_t: enum { SEQ_IDLE, SEQ_CLOSE, SEQ_SWEEP, SEQ_DRAIN };

var
  -- reset ports and their two-flop synchronizers
  core_low: boolean;
  core_low_cycles: since_t;
  core_sync: array[1..2] of boolean;
  link_sync: array[1..2] of boolean;

  -- link side: credit count and eg_credit input register
  count: credit_t;
  credit_in: boolean;

  -- egress register, staging queue, arbiter; grant BANKS means none
  egress_full: boolean;
  staged: staging_t;
  announced: array[bank_t] of rows_t;
  grant: grant_t;

  -- banks: eviction buffer rows, evt_avail, pin grant, output register, flush
  bank_reset: boolean;
  rows: array[bank_t] of rows_t;
  avail: array[bank_t] of boolean;
  grant_pin: array[bank_t] of boolean;
  output: array[bank_t] of boolean;
  flush_pin: array[bank_t] of boolean;
  bank: array[bank_t] of bank_state_t;
  flush_done: array[bank_t] of boolean;

  -- flush sequencer; settled means every queue and bank pipeline is empty
  sequencer: sequencer_t;
  settled: boolean;
  flush_out: boolean;
  flush_wait: 0..IGNORE_CYCLES;

  -- adapter, with the edges counted since it asserted eg_rst_n
  adapter: adapter_t;
  buffered: credit_t;
  credit_out: boolean;
  since: since_t;

  -- ghost state
  core_resets: 0..CORE_RESETS;
  link_resets: 0..LINK_RESETS;
  flush_pending: boolean;
  made: 0..ROWS;
  gone: 0..ROWS;

-- rows granted and not yet in the staging queue
function in_flight(): 0..3 * BANKS;
var n: 0..3 * BANKS;
begin
  n := 0;
  if grant < BANKS then
    n := n + 1;
  end;
  for b: bank_t do
    if grant_pin[b] then
      n := n + 1;
    end;
    if output[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- eg_valid as the adapter sees it: the egress register gated by both resets
function beat(): boolean;
begin
  return egress_full & !core_sync[2] & !link_sync[2];
end;

function link_quiet(): boolean;
begin
  return adapter = LINK_UP & !link_sync[1] & !link_sync[2];
end;

function core_quiet(): boolean;
begin
  return !core_low & !core_sync[1] & !core_sync[2] & !bank_reset;
end;

function credits_held(): 0..CREDITS + 2;
var n: 0..CREDITS + 2;
begin
  n := count + buffered;
  if credit_out then
    n := n + 1;
  end;
  if credit_in then
    n := n + 1;
  end;
  return n;
end;

function engine_empty(): boolean;
begin
  for b: bank_t do
    if rows[b] != 0 | avail[b] | announced[b] != 0 | bank[b] != BANK_RUN then
      return false;
    end;
  end;
  return staged = 0 & in_flight() = 0 & !egress_full;
end;

function may_make(b: bank_t): boolean;
begin
  if bank_reset | core_sync[2] | rows[b] = BANK_ROWS | made = ROWS then
    return false;
  end;
  return bank[b] = BANK_SWEEP
       | sequencer = SEQ_IDLE | (sequencer = SEQ_CLOSE & !settled);
end;

procedure reset_core();
begin
  egress_full := false;
  staged := 0;
  for b: bank_t do
    announced[b] := 0;
  end;
  grant := BANKS;
  sequencer := SEQ_IDLE;
  settled := false;
  flush_out := false;
  flush_wait := 0;
end;

procedure reset_banks();
begin
  for b: bank_t do
    rows[b] := 0;
    avail[b] := false;
    grant_pin[b] := false;
    output[b] := false;
    flush_pin[b] := false;
    bank[b] := BANK_RUN;
    flush_done[b] := false;
  end;
end;

-- One rising edge of core_clk. Every register is loaded from the values
-- before the edge, which the procedure reads from its own copies.
procedure clock(make0: boolean; make1: boolean; finish0: boolean; finish1: boolean;
                pick: bank_t; drain: boolean; link_event: boolean; core_event: boolean;
                cpu: boolean);
var
  make: array[bank_t] of boolean;
  finish: array[bank_t] of boolean;
  sent: boolean;
  core_reset: boolean;
  link_reset: boolean;
  free: 0..STAGING;
  arrivals: 0..BANKS;
  all_done: boolean;
  was_grant: grant_t;
  was_output: array[bank_t] of boolean;
  was_pin: array[bank_t] of boolean;
  was_avail: array[bank_t] of boolean;
  was_rows: array[bank_t] of rows_t;
  was_flush_out: boolean;
  was_flush_pin: array[bank_t] of boolean;
  was_flush_done: array[bank_t] of boolean;
  was_credit_out: boolean;
  was_credit_in: boolean;
  was_adapter: adapter_t;
  was_since: since_t;
  was_buffered: credit_t;
  was_staged: staging_t;
  was_count: credit_t;
  was_egress_full: boolean;
  was_announced: array[bank_t] of rows_t;
begin
  make[0] := make0;
  make[1] := make1;
  finish[0] := finish0;
  finish[1] := finish1;
  sent := beat();
  core_reset := core_sync[2];
  link_reset := link_sync[2];
  free := STAGING - staged - in_flight();
  was_grant := grant;
  was_output := output;
  was_pin := grant_pin;
  was_avail := avail;
  was_rows := rows;
  was_flush_out := flush_out;
  was_flush_pin := flush_pin;
  was_flush_done := flush_done;
  was_credit_out := credit_out;
  was_credit_in := credit_in;
  was_adapter := adapter;
  was_since := since;
  was_buffered := buffered;
  was_staged := staged;
  was_count := count;
  was_egress_full := egress_full;
  was_announced := announced;

  -- adapter takes the beat; the first two edges after it asserts eg_rst_n
  -- still belong to the buffer it dropped
  if sent then
    gone := gone + 1;
    if was_adapter = LINK_UP then
      assert buffered < CREDITS "adapter buffer overflow";
      buffered := buffered + 1;
    else
      assert was_since < WINDOW "beat while the link is in reset";
    end;
  end;

  -- adapter: credit return, link reset
  credit_out := false;
  if was_adapter = LINK_UP then
    if link_event then
      adapter := LINK_RESET;
      buffered := 0;
      since := 0;
      link_resets := link_resets + 1;
    elsif drain & was_buffered > 0 then
      buffered := buffered - 1;
      credit_out := true;
    end;
  else
    if since < WINDOW then
      since := since + 1;
    end;
    if link_event then
      adapter := LINK_UP;
      since := 0;
    end;
  end;

  -- reset synchronizers
  link_sync[2] := link_sync[1];
  link_sync[1] := was_adapter = LINK_RESET;
  core_sync[2] := core_sync[1];
  core_sync[1] := core_low;
  if core_low then
    if core_low_cycles < WINDOW then
      core_low_cycles := core_low_cycles + 1;
    end;
    if core_event then
      core_low := false;
      core_low_cycles := 0;
    end;
  elsif core_event then
    core_low := true;
    core_low_cycles := 0;
    core_resets := core_resets + 1;
  end;

  -- credit count, reset only by the link reset
  if link_reset then
    count := CREDITS;
    credit_in := false;
  else
    if sent then
      assert count > 0 "beat without a credit";
      count := count - 1;
    end;
    if was_credit_in then
      assert count < CREDITS "credit returned beyond EGRESS_CREDITS";
      count := count + 1;
    end;
    credit_in := was_credit_out;
  end;

  -- banks, which enter and leave reset one edge after the top
  if bank_reset then
    for b: bank_t do
      gone := gone + rows[b];
    end;
    reset_banks();
  else
    for b: bank_t do
      grant_pin[b] := was_grant = b;
      output[b] := false;
      if was_pin[b] then
        assert rows[b] > 0 "grant to a bank with no row";
        rows[b] := rows[b] - 1;
        output[b] := true;
      end;
      avail[b] := false;
      if make[b] then
        made := made + 1;
        rows[b] := rows[b] + 1;
        avail[b] := true;
      end;
      flush_pin[b] := was_flush_out;
      if was_flush_pin[b] then
        assert bank[b] = BANK_RUN "flush while a bank sweeps";
        bank[b] := BANK_SWEEP;
        flush_done[b] := false;
      elsif bank[b] = BANK_SWEEP & finish[b] then
        bank[b] := BANK_EMPTYING;
      elsif bank[b] = BANK_EMPTYING & was_rows[b] = 0 then
        bank[b] := BANK_RUN;
        flush_done[b] := true;
      end;
    end;
  end;
  bank_reset := core_reset;

  -- top: staging queue, egress register, arbiter, flush sequencer
  arrivals := 0;
  for b: bank_t do
    if was_output[b] then
      arrivals := arrivals + 1;
    end;
  end;
  if core_reset then
    gone := gone + arrivals + staged;
    if egress_full then
      gone := gone + 1;
    end;
    reset_core();
  else
    assert staged + arrivals <= STAGING "staging queue overflow";
    staged := staged + arrivals;

    -- the egress register keeps its row while a link reset closes the port;
    -- a beat on the port has spent its credit only at this edge
    if sent then
      egress_full := false;
    end;
    if !egress_full & was_staged > 0 & (was_count > 1 | (was_count = 1 & !sent)) then
      egress_full := true;
      staged := staged - 1;
    end;

    for b: bank_t do
      if was_avail[b] then
        announced[b] := announced[b] + 1;
      end;
    end;
    grant := BANKS;
    if free > 0 then
      if was_announced[pick] > 0 then
        grant := pick;
      elsif was_announced[1 - pick] > 0 then
        grant := 1 - pick;
      end;
    end;
    if grant < BANKS then
      announced[grant] := announced[grant] - 1;
    end;

    switch sequencer
    case SEQ_IDLE:
      if cpu then
        sequencer := SEQ_CLOSE;
        flush_pending := true;
      end;
    case SEQ_CLOSE:
      if settled then
        flush_out := true;
        flush_wait := IGNORE_CYCLES;
        sequencer := SEQ_SWEEP;
      elsif cpu then
        settled := true;
      end;
    case SEQ_SWEEP:
      flush_out := false;
      all_done := true;
      for b: bank_t do
        if !was_flush_done[b] then
          all_done := false;
        end;
      end;
      if flush_wait > 0 then
        flush_wait := flush_wait - 1;
      elsif all_done then
        sequencer := SEQ_DRAIN;
      end;
    case SEQ_DRAIN:
      if was_staged = 0 & !was_egress_full & was_announced[0] = 0 & was_announced[1] = 0 then
        assert engine_empty() "flush done with a row still in the engine";
        flush_pending := false;
        sequencer := SEQ_IDLE;
        settled := false;
      end;
    end;
  end;
end;

startstate
begin
  core_low := false;
  core_low_cycles := 0;
  for i := 1 to 2 do
    core_sync[i] := false;
    link_sync[i] := false;
  end;
  count := CREDITS;
  credit_in := false;
  reset_core();
  bank_reset := false;
  reset_banks();
  adapter := LINK_UP;
  buffered := 0;
  credit_out := false;
  since := 0;
  core_resets := 0;
  link_resets := 0;
  flush_pending := false;
  made := 0;
  gone := 0;
end;

-- Choices at one edge: a new row in either bank, the end of a bank's sweep,
-- the arbiter's bank when both wait, an adapter credit return, a link reset
-- edge, a core reset edge, and the CPU's flush request or the moment the
-- pipelines report empty.
ruleset make0: boolean; make1: boolean; finish0: boolean; finish1: boolean;
        pick: bank_t; drain: boolean; link_event: boolean; core_event: boolean;
        cpu: boolean do
  rule "edge"
    (!make0 | may_make(0)) & (!make1 | may_make(1)) & (!make0 | !make1 | made + 2 <= ROWS)
    & (!finish0 | bank[0] = BANK_SWEEP) & (!finish1 | bank[1] = BANK_SWEEP)
    & (pick = 0 | (announced[0] > 0 & announced[1] > 0))
    & (!drain | (adapter = LINK_UP & buffered > 0))
    & (!link_event | (adapter = LINK_UP & link_resets < LINK_RESETS)
                   | (adapter = LINK_RESET & since + 1 >= MIN_LOW))
    & (!core_event | (!core_low & core_resets < CORE_RESETS)
                   | (core_low & core_low_cycles + 1 >= MIN_LOW))
    & (!cpu | sequencer = SEQ_IDLE | (sequencer = SEQ_CLOSE & !settled))
  ==>
  begin
    clock(make0, make1, finish0, finish1, pick, drain, link_event, core_event, cpu);
  end;
end;

invariant "credits are neither lost nor created"
  !link_quiet() | credits_held() = CREDITS;

-- a row leaves the engine only through the port or by a core reset
function rows_kept(): boolean;
var n: 0..ROWS + 2 * BANKS + STAGING + 1;
begin
  n := gone + staged;
  if egress_full then
    n := n + 1;
  end;
  for b: bank_t do
    n := n + rows[b];
    if output[b] then
      n := n + 1;
    end;
  end;
  return n = made;
end;

invariant "no row is lost but by a core reset"
  rows_kept();

invariant "the port is closed while the link is in reset"
  !link_sync[2] | !beat();

liveness "a flush completes"
  !flush_pending;

liveness "the egress drains and every credit returns"
  engine_empty() & link_quiet() & core_quiet() & sequencer = SEQ_IDLE
  & count = CREDITS & buffered = 0;

cover "flush completes"
  sequencer = SEQ_DRAIN & staged = 0 & !egress_full;

cover "beat dropped in the link reset window"
  adapter = LINK_RESET & since < WINDOW & beat();

cover "egress register held by a link reset"
  egress_full & link_sync[2];

cover "arbiter waits for a free staging entry"
  staged + in_flight() = STAGING & (announced[0] > 0 | announced[1] > 0);

cover "rows discarded by a core reset"
  core_sync[2] & (staged > 0 | egress_full);

cover "credits returned during a core reset"
  core_sync[2] & credit_in;

cover "link reset during a flush"
  adapter = LINK_RESET & sequencer = SEQ_DRAIN;
