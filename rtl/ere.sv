// Top level of the reduce engine. Two ingress streams are hashed and sent to
// BANKS bank partitions over two broadcast buses, evicted rows come back
// through a central arbiter and a staging queue to the egress port, and the
// register block spans the APB and core clocks. Each reset port has its own
// synchronizer on its own clock, and that one signal both resets its logic
// and closes its ports.
module ere
  import ere_pkg::*;
#(
  parameter int BANKS = 6,
  parameter int EGRESS_CREDITS = 16
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // Ingress
  input  logic                      in0_valid,
  output logic                      in0_ready,
  input  logic [KEY_BITS-1:0]       in0_key,
  input  logic [GRAD_BITS-1:0]      in0_grad,
  input  logic                      in1_valid,
  output logic                      in1_ready,
  input  logic [KEY_BITS-1:0]       in1_key,
  input  logic [GRAD_BITS-1:0]      in1_grad,

  // Egress
  output logic                      eg_valid,
  output logic [KEY_BITS-1:0]       eg_key,
  output logic [SUM_BITS-1:0]       eg_sum,
  output logic [2:0]                eg_pkg,
  input  logic                      eg_credit,
  input  logic                      eg_rst_n,

  // APB
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  output logic                      apb_irq,

  // Scan
  input  logic                      scan_en,
  input  logic [4+4*BANKS-1:0]      scan_in,
  output logic [4+4*BANKS-1:0]      scan_out
);

  // Resets
  logic                             core_reset_n;
  logic                             core_reset_sync_n;
  logic                             link_reset_n;
  logic                             apb_reset_n;
  logic                             bank_live_q;

  // Ingress and distributor
  logic [STAMP_BITS-1:0]            cycle_q;
  logic                             ingress_open;
  logic                             aged0;
  logic                             aged1;
  logic                             empty0;
  logic                             empty1;
  logic                             pop0;
  logic                             pop1;
  logic                             head0_valid;
  logic [2:0]                       head0_bank;
  logic [STAMP_BITS-1:0]            head0_stamp;
  logic [KEY_BITS-1:0]              head0_key;
  logic [BUCKET_BITS-1:0]           head0_bucket;
  logic [GRAD_BITS-1:0]             head0_grad;
  logic [STREAM_QUEUE_DEPTH-1:0]    behind0_valid;
  logic [STREAM_QUEUE_DEPTH-1:0][2:0] behind0_bank;
  logic [STREAM_QUEUE_DEPTH-1:0][STAMP_BITS-1:0] behind0_stamp;
  logic                             head1_valid;
  logic [2:0]                       head1_bank;
  logic [STAMP_BITS-1:0]            head1_stamp;
  logic [KEY_BITS-1:0]              head1_key;
  logic [BUCKET_BITS-1:0]           head1_bucket;
  logic [GRAD_BITS-1:0]             head1_grad;
  logic [STREAM_QUEUE_DEPTH-1:0]    behind1_valid;
  logic [STREAM_QUEUE_DEPTH-1:0][2:0] behind1_bank;
  logic [STREAM_QUEUE_DEPTH-1:0][STAMP_BITS-1:0] behind1_stamp;
  logic                             credits_full;
  logic                             bus_empty;

  // Update buses
  logic [BANKS-1:0]                 upd0_valid;
  logic [KEY_BITS-1:0]              upd0_key;
  logic [BUCKET_BITS-1:0]           upd0_bucket;
  logic [GRAD_BITS-1:0]             upd0_grad;
  logic [BANKS-1:0]                 upd1_valid;
  logic [KEY_BITS-1:0]              upd1_key;
  logic [BUCKET_BITS-1:0]           upd1_bucket;
  logic [GRAD_BITS-1:0]             upd1_grad;
  logic                             upd1_first;

  // Bank outputs
  logic [BANKS-1:0]                 upd_credit;
  logic [BANKS-1:0]                 evt_avail;
  logic [BANKS-1:0]                 evt_grant;
  logic [BANKS-1:0][KEY_BITS-1:0]   evt_key;
  logic [BANKS-1:0][SUM_BITS-1:0]   evt_sum;
  logic [BANKS-1:0]                 ctl_idle;
  logic [BANKS-1:0]                 ctl_init_done;
  logic [BANKS-1:0]                 ctl_flush_done;
  logic [BANKS-1:0]                 ctl_inject_done;
  logic [BANKS-1:0]                 ctl_err_valid;
  logic [BANKS-1:0]                 ctl_err_lost;
  logic [BANKS-1:0][3:0]            ctl_err_sram;
  logic [BANKS-1:0][7:0]            ctl_err_bucket;

  // Registers and control
  logic [BANKS-1:0]                 bank_active;
  logic [3:0]                       active_count;
  logic [7:0][2:0]                  rank_bank;
  logic                             init_done;
  logic [BANKS-1:0]                 inject_arm;
  logic [BANKS-1:0]                 inject_select;
  logic [3:0]                       inject_sram;
  logic [5:0]                       inject_bit;
  logic [4:0]                       owner_shift;
  logic [63:0][2:0]                 owner_map;
  logic [5:0]                       credit_count;
  logic                             egress_empty;
  logic                             flush_start;
  logic                             flush_busy;
  logic                             flush_done;
  logic [BANKS-1:0]                 bank_flush;
  logic                             irq_level;

  // APB crossing
  logic                             request;
  logic [9:0]                       hold_addr;
  logic [31:0]                      hold_wdata;
  logic                             hold_write;
  logic                             acknowledge;
  logic [31:0]                      core_rdata;
  logic                             core_error;

  // Reset synchronizers
  ere_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_reset_n),
    .rst_sync_n(core_reset_sync_n)
  );

  ere_reset_sync u_link_reset_sync (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_in_n(eg_rst_n),
    .rst_out_n(link_reset_n),
    .rst_sync_n()
  );

  ere_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .scan_en(scan_en),
    .rst_in_n(apb_rst_n),
    .rst_out_n(apb_reset_n),
    .rst_sync_n()
  );

  // The banks take the reset two edges after the top, through the register
  // below and their own pin register, and show values from before the reset
  // until then, so their pulses and flags are ignored while the top's reset
  // lasts.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bank_live_q <= 1'b0;
    end else begin
      bank_live_q <= 1'b1;
    end
  end

  // Stamp counter
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 8'd1;
    end
  end

  // Ingress
  assign ingress_open = init_done && !flush_start && !flush_busy && bank_active != '0;

  ere_ingress u_ingress0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(in0_valid),
    .in_ready(in0_ready),
    .in_key(in0_key),
    .in_grad(in0_grad),
    .open(ingress_open),
    .other_aged(aged1),
    .cycle(cycle_q),
    .active_count(active_count),
    .rank_bank(rank_bank),
    .pop(pop0),
    .head_valid(head0_valid),
    .head_bank(head0_bank),
    .head_stamp(head0_stamp),
    .head_key(head0_key),
    .head_bucket(head0_bucket),
    .head_grad(head0_grad),
    .behind_valid(behind0_valid),
    .behind_bank(behind0_bank),
    .behind_stamp(behind0_stamp),
    .aged(aged0),
    .empty(empty0)
  );

  ere_ingress u_ingress1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(in1_valid),
    .in_ready(in1_ready),
    .in_key(in1_key),
    .in_grad(in1_grad),
    .open(ingress_open),
    .other_aged(aged0),
    .cycle(cycle_q),
    .active_count(active_count),
    .rank_bank(rank_bank),
    .pop(pop1),
    .head_valid(head1_valid),
    .head_bank(head1_bank),
    .head_stamp(head1_stamp),
    .head_key(head1_key),
    .head_bucket(head1_bucket),
    .head_grad(head1_grad),
    .behind_valid(behind1_valid),
    .behind_bank(behind1_bank),
    .behind_stamp(behind1_stamp),
    .aged(aged1),
    .empty(empty1)
  );

  // Distributor
  ere_distributor #(
    .BANKS(BANKS)
  ) u_distributor (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .head0_valid(head0_valid),
    .head0_bank(head0_bank),
    .head0_stamp(head0_stamp),
    .head0_key(head0_key),
    .head0_bucket(head0_bucket),
    .head0_grad(head0_grad),
    .behind0_valid(behind0_valid),
    .behind0_bank(behind0_bank),
    .behind0_stamp(behind0_stamp),
    .pop0(pop0),
    .head1_valid(head1_valid),
    .head1_bank(head1_bank),
    .head1_stamp(head1_stamp),
    .head1_key(head1_key),
    .head1_bucket(head1_bucket),
    .head1_grad(head1_grad),
    .behind1_valid(behind1_valid),
    .behind1_bank(behind1_bank),
    .behind1_stamp(behind1_stamp),
    .pop1(pop1),
    .upd0_valid(upd0_valid),
    .upd0_key(upd0_key),
    .upd0_bucket(upd0_bucket),
    .upd0_grad(upd0_grad),
    .upd1_valid(upd1_valid),
    .upd1_key(upd1_key),
    .upd1_bucket(upd1_bucket),
    .upd1_grad(upd1_grad),
    .upd1_first(upd1_first),
    .upd_credit(upd_credit & {BANKS{bank_live_q}}),
    .credits_full(credits_full),
    .bus_empty(bus_empty)
  );

  // Eviction rows, merged column by column from west to east. Column c holds
  // bank c in the south row and bank c + COLUMNS in the north row.
  localparam int COLUMNS = (BANKS + 1) / 2;

  logic [COLUMNS-1:0][KEY_BITS-1:0] merged_key;
  logic [COLUMNS-1:0][SUM_BITS-1:0] merged_sum;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    localparam bit NORTH = c + COLUMNS < BANKS;
    localparam bit WEST = c > 0;
    localparam int WAYS = 1 + int'(NORTH) + int'(WEST);

    logic [WAYS-1:0][KEY_BITS-1:0] row_key;
    logic [WAYS-1:0][SUM_BITS-1:0] row_sum;

    assign row_key[0] = evt_key[c];
    assign row_sum[0] = evt_sum[c];
    if (NORTH) begin : gen_north
      assign row_key[1] = evt_key[c + COLUMNS];
      assign row_sum[1] = evt_sum[c + COLUMNS];
    end
    if (WEST) begin : gen_west
      assign row_key[WAYS-1] = merged_key[c - 1];
      assign row_sum[WAYS-1] = merged_sum[c - 1];
    end

    ere_row_merge #(
      .WAYS(WAYS)
    ) u_merge (
      .row_key(row_key),
      .row_sum(row_sum),
      .merged_key(merged_key[c]),
      .merged_sum(merged_sum[c])
    );
  end

  // Egress
  ere_egress #(
    .BANKS(BANKS),
    .EGRESS_CREDITS(EGRESS_CREDITS)
  ) u_egress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .link_rst_n(link_reset_n),
    .evt_avail(evt_avail & {BANKS{bank_live_q}}),
    .evt_grant(evt_grant),
    .row_key(merged_key[COLUMNS-1]),
    .row_sum(merged_sum[COLUMNS-1]),
    .owner_map(owner_map),
    .owner_shift(owner_shift),
    .eg_valid(eg_valid),
    .eg_key(eg_key),
    .eg_sum(eg_sum),
    .eg_pkg(eg_pkg),
    .eg_credit(eg_credit),
    .credit_count(credit_count),
    .empty(egress_empty)
  );

  // Flush
  ere_flush #(
    .BANKS(BANKS)
  ) u_flush (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(flush_start),
    .updates_drained(empty0 && empty1 && bus_empty && credits_full && init_done),
    .bank_active(bank_active),
    .bank_idle(ctl_idle & {BANKS{bank_live_q}}),
    .bank_flush_done(ctl_flush_done & {BANKS{bank_live_q}}),
    .egress_empty(egress_empty),
    .busy(flush_busy),
    .bank_flush(bank_flush),
    .done(flush_done)
  );

  // Registers
  ere_apb #(
    .BANKS(BANKS),
    .EGRESS_CREDITS(EGRESS_CREDITS)
  ) u_apb (
    .clk(apb_clk),
    .rst_n(apb_reset_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq(apb_irq),
    .core_rst_n(core_reset_sync_n),
    .request(request),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .hold_write(hold_write),
    .acknowledge(acknowledge),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .irq_level(irq_level)
  );

  ere_core_regs #(
    .BANKS(BANKS)
  ) u_core_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .request(request),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .hold_write(hold_write),
    .acknowledge(acknowledge),
    .read_data(core_rdata),
    .read_error(core_error),
    .bank_live(bank_live_q),
    .bank_init_done(ctl_init_done),
    .err_valid(ctl_err_valid & {BANKS{bank_live_q}}),
    .err_lost(ctl_err_lost),
    .err_sram(ctl_err_sram),
    .err_bucket(ctl_err_bucket),
    .inject_done(ctl_inject_done & {BANKS{bank_live_q}}),
    .inject_arm(inject_arm),
    .inject_select(inject_select),
    .inject_sram(inject_sram),
    .inject_bit(inject_bit),
    .bank_active(bank_active),
    .active_count(active_count),
    .rank_bank(rank_bank),
    .init_done(init_done),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .flush_done(flush_done),
    .owner_shift(owner_shift),
    .owner_map(owner_map),
    .credit_count(credit_count),
    .irq_level(irq_level)
  );

  // Bank partitions
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank

    logic reset_n_q;

    always_ff @(posedge core_clk) begin
      reset_n_q <= core_reset_n;
    end

    ere_bank u_bank (
      .core_clk(core_clk),
      .rst_n(reset_n_q),
      .upd0_valid(upd0_valid[b]),
      .upd0_key(upd0_key),
      .upd0_bucket(upd0_bucket),
      .upd0_grad(upd0_grad),
      .upd1_valid(upd1_valid[b]),
      .upd1_key(upd1_key),
      .upd1_bucket(upd1_bucket),
      .upd1_grad(upd1_grad),
      .upd1_first(upd1_first),
      .upd_credit(upd_credit[b]),
      .evt_avail(evt_avail[b]),
      .evt_grant(evt_grant[b]),
      .evt_key(evt_key[b]),
      .evt_sum(evt_sum[b]),
      .ctl_enable(bank_active[b]),
      .ctl_flush(bank_flush[b]),
      .ctl_idle(ctl_idle[b]),
      .ctl_init_done(ctl_init_done[b]),
      .ctl_flush_done(ctl_flush_done[b]),
      .ctl_inject_arm(inject_arm[b]),
      .ctl_inject_select(inject_select[b]),
      .ctl_inject_sram(inject_sram),
      .ctl_inject_bit(inject_bit),
      .ctl_inject_done(ctl_inject_done[b]),
      .ctl_err_valid(ctl_err_valid[b]),
      .ctl_err_lost(ctl_err_lost[b]),
      .ctl_err_sram(ctl_err_sram[b]),
      .ctl_err_bucket(ctl_err_bucket[b]),
      .scan_en(scan_en),
      .scan_in(scan_in[4+4*b +: 4]),
      .scan_out(scan_out[4+4*b +: 4])
    );

  end

  // Top chains are stitched by the flow.
  assign scan_out[3:0] = 4'b0;

endmodule
