-- Egress of the reduce engine: credits, link reset, core reset and flush, cycle by cycle

const
  -- EGRESS_CREDITS, staging entries, banks and eviction buffer rows a bank
  CREDITS: 2;
  STAGING: 2;
  BANKS: 2;
  BANK_ROWS: 2;

  -- rows the adapter can hold
  ADAPTER_ROWS: 4;

  -- rows and resets per run
  ROWS: 3;
  CORE_RESETS: 1;
  LINK_RESETS: 2;

  -- shortest reset pulse in core_clk cycles, edges after eg_rst_n falls that
  -- can still carry a beat
  MIN_LOW: 2;
  WINDOW: 3;
  IGNORE_CYCLES: 3;

type
  bank_t: 0..BANKS - 1;
  credit_t: 0..CREDITS;
  staging_t: 0..STAGING;
  rows_t: 0..BANK_ROWS;
  grant_t: 0..BANKS;
  low_t: 0..MIN_LOW;
  since_t: 0..WINDOW;
  held_t: 0..ADAPTER_ROWS;
  adapter_t: enum { LINK_UP, LINK_RESET };
  bank_state_t: enum { BANK_RUN, BANK_SWEEP, BANK_EMPTYING };
  sequencer_t: enum { SEQ_IDLE, SEQ_CLOSE, SEQ_SWEEP, SEQ_DRAIN };

var
  -- reset ports and their two-flop synchronizers
  core_low: boolean;
  core_low_cycles: low_t;
  core_sync: array[1..2] of boolean;
  link_sync: array[1..2] of boolean;
  link_changed: boolean;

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

  -- adapter: rows that will return a credit, rows that will not, edges
  -- since eg_rst_n last fell
  adapter: adapter_t;
  credited: credit_t;
  uncredited: held_t;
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

function held(): 0..ADAPTER_ROWS + CREDITS;
begin
  return credited + uncredited;
end;

-- credits the engine holds or will get back
function credits_ahead(): 0..CREDITS + 2;
var n: 0..CREDITS + 2;
begin
  n := count;
  if credit_out then
    n := n + 1;
  end;
  if credit_in then
    n := n + 1;
  end;
  return n;
end;

-- The adapter releases eg_rst_n only with room for EGRESS_CREDITS rows beside
-- the rows it holds after this edge and a beat still to come at the third
-- edge after the fall.
function may_release(drain: boolean): boolean;
var n: 0..ADAPTER_ROWS + CREDITS + WINDOW;
begin
  n := held();
  if beat() then
    n := n + 1;
  end;
  if drain then
    n := n - 1;
  end;
  if since + 1 < WINDOW then
    n := n + WINDOW - 1 - since;
  end;
  return n + CREDITS <= ADAPTER_ROWS;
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
    undefine flush_done[b];
  end;
end;

-- One rising edge of core_clk. Every register is loaded from the values
-- before the edge, which the procedure reads from its own copies.
procedure clock(make0: boolean; make1: boolean; finish0: boolean; finish1: boolean;
                pick: bank_t; drain: boolean; link_event: boolean; miss: boolean;
                core_event: boolean; cpu: boolean);
var
  make: array[bank_t] of boolean;
  finish: array[bank_t] of boolean;
  sent: boolean;
  core_reset: boolean;
  link_reset: boolean;
  free: 0..STAGING;
  available: 0..CREDITS + 1;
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
  was_uncredited: held_t;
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
  was_uncredited := uncredited;
  was_staged := staged;
  was_count := count;
  was_egress_full := egress_full;
  was_announced := announced;

  -- adapter takes every beat
  if sent then
    assert held() < ADAPTER_ROWS "adapter buffer overflow";
    if was_adapter = LINK_UP & was_since = WINDOW then
      assert credited < CREDITS "more credited rows than EGRESS_CREDITS";
      credited := credited + 1;
    else
      assert was_since < WINDOW "beat while the link is in reset";
      uncredited := uncredited + 1;
    end;
  end;

  -- adapter passes its oldest row on
  credit_out := false;
  if drain then
    gone := gone + 1;
    if was_uncredited > 0 then
      uncredited := uncredited - 1;
    else
      credited := credited - 1;
      credit_out := !link_event;
    end;
  end;

  -- eg_rst_n, which forgets the credits still owed
  if since < WINDOW then
    since := since + 1;
  end;
  link_changed := link_event;
  if link_event then
    if was_adapter = LINK_UP then
      adapter := LINK_RESET;
      since := 0;
      uncredited := uncredited + credited;
      credited := 0;
      link_resets := link_resets + 1;
    else
      adapter := LINK_UP;
    end;
  end;

  -- reset synchronizers; the first edge after eg_rst_n changes may miss it
  link_sync[2] := link_sync[1];
  link_sync[1] := (was_adapter = LINK_RESET) != miss;
  core_sync[2] := core_sync[1];
  core_sync[1] := core_low;
  if core_low then
    if core_low_cycles < MIN_LOW then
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

    -- the egress register keeps its row while a link reset closes the port,
    -- and loads only when the count after this edge is above zero
    if sent then
      egress_full := false;
    end;
    available := was_count;
    if was_credit_in then
      available := available + 1;
    end;
    if sent then
      available := available - 1;
    end;
    if !egress_full & !link_reset & was_staged > 0 & available > 0 then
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
      if flush_wait > 0 then
        flush_wait := flush_wait - 1;
      else
        all_done := true;
        for b: bank_t do
          if !was_flush_done[b] then
            all_done := false;
          end;
        end;
        if all_done then
          sequencer := SEQ_DRAIN;
          for b: bank_t do
            undefine flush_done[b];
          end;
        end;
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
  link_changed := false;
  adapter := LINK_UP;
  credited := 0;
  uncredited := 0;
  credit_out := false;
  since := WINDOW;
  core_resets := 0;
  link_resets := 0;
  flush_pending := false;
  made := 0;
  gone := 0;
end;

-- Choices at one edge: a new row in either bank, the end of a bank's sweep,
-- the arbiter's bank when both wait, a row passed on by the adapter, a change
-- of eg_rst_n, whether the link synchronizer misses the change before this
-- edge, a core reset edge, and the CPU's flush request or the moment the
-- pipelines report empty.
ruleset make0: boolean; make1: boolean; finish0: boolean; finish1: boolean;
        pick: bank_t; drain: boolean; link_event: boolean; miss: boolean;
        core_event: boolean; cpu: boolean do
  rule "edge"
    (!make0 | may_make(0)) & (!make1 | may_make(1)) & (!make0 | !make1 | made + 2 <= ROWS)
    & (!finish0 | bank[0] = BANK_SWEEP) & (!finish1 | bank[1] = BANK_SWEEP)
    & (pick = 0 | (announced[0] > 0 & announced[1] > 0))
    & (!drain | held() > 0)
    & (!link_event | (adapter = LINK_UP & link_resets < LINK_RESETS)
                   | (adapter = LINK_RESET & since + 1 >= MIN_LOW & may_release(drain)))
    & (!miss | link_changed)
    & (!core_event | (!core_low & core_resets < CORE_RESETS)
                   | (core_low & core_low_cycles + 1 >= MIN_LOW))
    & (!cpu | sequencer = SEQ_IDLE | (sequencer = SEQ_CLOSE & !settled))
  ==>
  begin
    clock(make0, make1, finish0, finish1, pick, drain, link_event, miss, core_event, cpu);
  end;
end;

invariant "credits are neither lost nor created"
  !link_quiet() | credits_ahead() + credited = CREDITS;

invariant "the credit count fits the adapter's room"
  link_sync[2] | held() + credits_ahead() <= ADAPTER_ROWS;

-- every row made is in the engine or the adapter, or has gone (passed on by
-- the adapter or discarded by a core reset)
function rows_kept(): boolean;
var n: 0..2 * ROWS + 2 * BANKS + STAGING + 1 + ADAPTER_ROWS;
begin
  n := gone + held() + staged;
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

invariant "every row is delivered exactly once or discarded by a core reset"
  rows_kept();

invariant "the port is closed while the link is in reset"
  !link_sync[2] | !beat();

liveness "a flush completes"
  !flush_pending;

liveness "the egress drains and every credit returns"
  engine_empty() & link_quiet() & core_quiet() & sequencer = SEQ_IDLE
  & count = CREDITS & held() = 0;

cover "flush completes"
  sequencer = SEQ_DRAIN & staged = 0 & !egress_full;

cover "beat taken in the link reset window"
  adapter = LINK_RESET & since < WINDOW & beat();

cover "beat at the third edge after a release at the minimum low time"
  adapter = LINK_UP & since = WINDOW - 1 & beat();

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
