// ============================================================================
// rxdll_bank_store.sv : column pipeline, SRAM pair and staging queue
// ============================================================================

module rxdll_bank_store
  import rxdll_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [63:0]            column,

  input  logic                   wr_en_even,
  input  logic                   wr_en_odd,
  input  logic [SRAM_ADDR_W-1:0] wr_addr,

  input  logic                   rd_follow,
  input  logic                   rd_fetch_even,
  input  logic [SRAM_ADDR_W-1:0] rd_fetch_even_addr,
  input  logic                   rd_fetch_odd,
  input  logic [SRAM_ADDR_W-1:0] rd_fetch_odd_addr,
  input  logic                   stage_even_store,
  input  logic [1:0]             stage_even_slot,
  input  logic                   stage_odd_store,
  input  logic [1:0]             stage_odd_slot,
  input  logic [2:0]             rd_select,
  output logic [63:0]            rd_column
);

  // --------------------------------------------------------------------------
  // Column delay (edges 2 to 4)
  // --------------------------------------------------------------------------

  logic [63:0] column_stage2;
  logic [63:0] column_stage3;
  logic [63:0] write_data;

  always_ff @(posedge core_clk) begin
    column_stage2 <= column;
    column_stage3 <= column_stage2;
    write_data    <= column_stage3;
  end

  // --------------------------------------------------------------------------
  // Registered read controls
  // --------------------------------------------------------------------------

  logic                   follow;
  logic                   fetch_even;
  logic [SRAM_ADDR_W-1:0] fetch_even_addr;
  logic                   fetch_odd;
  logic [SRAM_ADDR_W-1:0] fetch_odd_addr;
  logic                   store_even;
  logic [1:0]             store_even_slot;
  logic                   store_odd;
  logic [1:0]             store_odd_slot;
  logic [2:0]             select;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      follow     <= 1'b0;
      fetch_even <= 1'b0;
      fetch_odd  <= 1'b0;
      store_even <= 1'b0;
      store_odd  <= 1'b0;
    end else begin
      follow     <= rd_follow;
      fetch_even <= rd_fetch_even;
      fetch_odd  <= rd_fetch_odd;
      store_even <= stage_even_store;
      store_odd  <= stage_odd_store;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_even_addr <= rd_fetch_even_addr;
    fetch_odd_addr  <= rd_fetch_odd_addr;
    store_even_slot <= stage_even_slot;
    store_odd_slot  <= stage_odd_slot;
    select          <= rd_select;
  end

  // --------------------------------------------------------------------------
  // Last write, for readback
  // --------------------------------------------------------------------------

  logic                   wrote_even;
  logic                   wrote_odd;
  logic [SRAM_ADDR_W-1:0] wrote_addr;

  always_ff @(posedge core_clk) begin
    wrote_even <= wr_en_even;
    wrote_odd  <= wr_en_odd;
    wrote_addr <= wr_addr;
  end

  // --------------------------------------------------------------------------
  // Port arbitration: write, then readback, then fetch
  // --------------------------------------------------------------------------

  logic                   readback_even;
  logic                   readback_odd;
  logic                   read_even;
  logic                   read_odd;
  logic [SRAM_ADDR_W-1:0] read_even_addr;
  logic [SRAM_ADDR_W-1:0] read_odd_addr;

  assign readback_even = follow & wrote_even;
  assign readback_odd  = follow & wrote_odd;

  assign read_even_addr = readback_even ? wrote_addr : fetch_even_addr;
  assign read_odd_addr  = readback_odd  ? wrote_addr : fetch_odd_addr;

  // The write enables arrive late from the top, so they are kept as the
  // last gate before the SRAM pins.
  assign read_even = ~wr_en_even & (readback_even | fetch_even);
  assign read_odd  = ~wr_en_odd  & (readback_odd  | fetch_odd);

  logic                   even_ce;
  logic [SRAM_ADDR_W-1:0] even_addr;
  logic                   odd_ce;
  logic [SRAM_ADDR_W-1:0] odd_addr;

  assign even_ce   = wr_en_even | read_even;
  assign even_addr = wr_en_even ? wr_addr : read_even_addr;
  assign odd_ce    = wr_en_odd | read_odd;
  assign odd_addr  = wr_en_odd ? wr_addr : read_odd_addr;

  // --------------------------------------------------------------------------
  // SRAM pair
  // --------------------------------------------------------------------------

  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  rxdll_sram even_sram (
    .clk   (core_clk),
    .ce    (even_ce),
    .we    (wr_en_even),
    .addr  (even_addr),
    .wdata (write_data),
    .rdata (even_rdata)
  );

  rxdll_sram odd_sram (
    .clk   (core_clk),
    .ce    (odd_ce),
    .we    (wr_en_odd),
    .addr  (odd_addr),
    .wdata (write_data),
    .rdata (odd_rdata)
  );

  // Whether each SRAM output holds a line read at the last edge
  logic even_fresh;
  logic odd_fresh;

  always_ff @(posedge core_clk) begin
    even_fresh <= read_even;
    odd_fresh  <= read_odd;
  end

  // --------------------------------------------------------------------------
  // Staging queue
  // --------------------------------------------------------------------------

  logic [63:0]            slot [STAGE_SLOTS];
  logic [STAGE_SLOTS-1:0] slot_from_even;
  logic [STAGE_SLOTS-1:0] slot_from_odd;
  logic [STAGE_SLOTS-1:0] slot_clk;

  // When both SRAMs name the same slot, the even line is stored.
  always_comb begin
    for (int s = 0; s < STAGE_SLOTS; s++) begin
      slot_from_even[s] = store_even & even_fresh & (store_even_slot == 2'(s));
      slot_from_odd[s]  = store_odd  & odd_fresh  & (store_odd_slot  == 2'(s));
    end
  end

  for (genvar s = 0; s < STAGE_SLOTS; s++) begin : g_slot
    rxdll_clock_gate slot_gate (
      .clk       (core_clk),
      .enable    (slot_from_even[s] | slot_from_odd[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    logic [63:0] line;

    always_ff @(posedge slot_clk[s]) begin
      line <= slot_from_even[s] ? even_rdata : odd_rdata;
    end

    assign slot[s] = line;
  end

  // --------------------------------------------------------------------------
  // Read output select
  // --------------------------------------------------------------------------

  always_comb begin
    case (select)
      3'd0:    rd_column = slot[0];
      3'd1:    rd_column = slot[1];
      3'd2:    rd_column = slot[2];
      3'd3:    rd_column = slot[3];
      3'd4:    rd_column = even_rdata;
      3'd5:    rd_column = odd_rdata;
      default: rd_column = '0;
    endcase
  end

endmodule
