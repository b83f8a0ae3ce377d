// ============================================================================
// rxdll_ring_node.sv : register ring node and ring half of handshake
// ============================================================================

module rxdll_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_reset_at_ring,
  input  logic [3:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [7:0]  access_write_data,
  input  logic        access_acknowledge,
  input  logic        access_refused,
  input  logic [15:0] access_read_data
);

  localparam logic [7:0]  ID_ADDRESS = 8'h00;
  localparam logic [15:0] ID_VALUE   = 16'h5244;

  logic        acknowledge_seen;
  logic [3:0]  frame_node;
  logic [1:0]  frame_kind;
  logic [7:0]  frame_address;
  logic [15:0] frame_data;
  logic        consume;
  logic        pass;
  logic        refuse_now;
  logic        accept;
  logic        answer_now;
  logic [15:0] answer_data;
  logic [31:0] answer_frame;
  logic        send_response;
  logic [31:0] response_frame;
  logic        outstanding;
  logic        dispatched;
  logic        response_ready;
  logic        response_refused;
  logic        wait_low;
  logic        issue;
  logic        refuse_pending;
  logic        acknowledged;
  logic [15:0] access_data;

  // ----------------------------------------------------------------------------
  // Frame decode
  // ----------------------------------------------------------------------------

  assign frame_node    = ring_in_data[31:28];
  assign frame_kind    = ring_in_data[27:26];
  assign frame_address = ring_in_data[23:16];
  assign frame_data    = ring_in_data[15:0];

  assign consume    = ring_in_valid & (frame_node == ring_node_id) & ~frame_kind[1];
  assign pass       = ring_in_valid & ~consume;
  assign refuse_now = outstanding | ((frame_address != ID_ADDRESS) & core_reset_at_ring);
  assign accept     = consume & ~refuse_now & (frame_address != ID_ADDRESS);
  assign answer_now = consume & ~accept;

  // Immediate answers: ID register and refusals
  always_comb begin
    if (refuse_now) begin
      answer_data = 16'h0000;
    end else if (frame_kind[0]) begin
      answer_data = frame_data;
    end else begin
      answer_data = ID_VALUE;
    end
  end

  assign answer_frame = {ring_node_id, 1'b1, frame_kind[0], refuse_now, 1'b0, frame_address, answer_data};

  // Core-side answer waits for a cycle without a passing frame
  assign send_response  = response_ready & ~ring_in_valid;
  assign response_frame = {ring_node_id, 1'b1, access_write, response_refused, 1'b0, access_address,
                           response_refused ? 16'h0000 : access_data};

  // ----------------------------------------------------------------------------
  // Ring output
  // ----------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'h0;
    end else if (pass) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= ring_in_data;
    end else if (answer_now) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= answer_frame;
    end else if (send_response) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_frame;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'h0;
    end
  end

  // ----------------------------------------------------------------------------
  // Handshake into the core domain
  // ----------------------------------------------------------------------------

  rxdll_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (access_acknowledge),
    .q   (acknowledge_seen)
  );

  assign issue          = outstanding & ~dispatched & ~wait_low & ~core_reset_at_ring;
  assign refuse_pending = outstanding & ~dispatched & core_reset_at_ring;
  assign acknowledged   = access_request & acknowledge_seen;

  // Access fields cross into the core domain unsynchronized. They are loaded
  // only while no request is raised and carry no reset, so neither a new
  // request nor a ring reset can change them under a core-side sample.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      access_write      <= frame_kind[0];
      access_address    <= frame_address;
      access_data       <= frame_data;
    end else if (acknowledged && !access_write) begin
      access_data       <= access_read_data;
    end
  end

  assign access_write_data = access_data[7:0];

  // Request stays raised until the acknowledge is seen, whatever the core
  // reset does, because the core half answers every raised request.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      outstanding      <= 1'b0;
      dispatched       <= 1'b0;
      response_ready   <= 1'b0;
      response_refused <= 1'b0;
      access_request   <= 1'b0;
      wait_low         <= 1'b1;
    end else begin
      if (accept) begin
        outstanding <= 1'b1;
        dispatched  <= 1'b0;
      end else if (send_response) begin
        outstanding <= 1'b0;
      end

      if (issue || refuse_pending) begin
        dispatched <= 1'b1;
      end

      if (issue) begin
        access_request <= 1'b1;
      end else if (acknowledged) begin
        access_request <= 1'b0;
      end

      if (acknowledged) begin
        wait_low <= 1'b1;
      end else if (!acknowledge_seen) begin
        wait_low <= 1'b0;
      end

      if (acknowledged) begin
        response_ready   <= 1'b1;
        response_refused <= access_refused;
      end else if (refuse_pending) begin
        response_ready   <= 1'b1;
        response_refused <= 1'b1;
      end else if (send_response) begin
        response_ready <= 1'b0;
      end
    end
  end

endmodule
