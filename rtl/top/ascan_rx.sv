// ============================================================================
// ascan_rx.sv  A-scan stream slave, shot framing and link dealer
// ============================================================================
module ascan_rx (
  input  logic         clk,
  input  logic         rst_n,

  // A-scan stream
  input  logic [255:0] ascan_tdata,
  input  logic         ascan_tvalid,
  input  logic         ascan_tlast,
  output logic         ascan_tready,

  // control from the channel centre
  input  logic         enable_in,
  input  logic         framing_clear_in,
  input  logic         slices_ready_in,

  // status to the channel centre
  output logic         enable_echo,
  output logic         busy,
  output logic         framing_error,

  // links to the slices, slice s in bits [32s +: 32]
  output logic         link_valid,
  output logic         link_start,
  output logic [255:0] link_data
);

  localparam int          SHOT_BEATS = tfm_pkg::SAMPLES * tfm_pkg::ELEMENTS / 16;
  localparam logic [10:0] LAST_BEAT  = 11'(SHOT_BEATS - 1);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic         ready_q;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_full;
  logic         beat_enable;
  logic         enable_q;
  logic         enable_lag;
  logic         slices_ready_q;
  logic         in_packet;
  logic         packet_shot;
  logic         shot_active;
  logic         filling;
  logic [10:0]  beat_count;
  logic [255:0] gather [0:2];
  logic [127:0] deal [0:7];
  logic [1:0]   deal_word;

  // --------------------------------------------------------------------------
  // Beat decision
  // --------------------------------------------------------------------------
  logic         can_start;
  logic         take;
  logic         start;
  logic         store;
  logic [255:0] store_data;
  logic         store_last_beat;
  logic         short_end;
  logic         long_end;
  logic         shot_end;
  logic         group_done;

  // A first beat waits while a fill runs or while enabled with the slices
  // not ready. Every other beat is taken in the cycle it arrives. A beat is
  // judged by the enable that raised its ready, which is captured with it: a
  // change of the enable in the cycle of acceptance would otherwise hold a
  // first beat that ready let in, and stall the packet after that beat.
  assign can_start       = beat_enable & slices_ready_q & ~shot_active;
  assign take            = beat_full & ~filling & (in_packet | ~beat_enable | can_start);
  assign start           = take & ~in_packet & beat_enable;
  assign store           = (take & (start | (in_packet & packet_shot))) | filling;
  assign store_data      = filling ? '0 : beat_data;
  assign store_last_beat = store & (beat_count == LAST_BEAT);
  assign short_end       = take & beat_last & store & ~store_last_beat;
  assign long_end        = store_last_beat & ~filling & ~beat_last;
  assign shot_end        = store_last_beat;
  assign group_done      = store & (beat_count[1:0] == 2'd3);

  // --------------------------------------------------------------------------
  // Next state for the ready prediction
  // --------------------------------------------------------------------------
  logic in_packet_next;
  logic shot_active_next;
  logic filling_next;
  logic hold_next;
  logic first_blocked_next;

  always_comb begin
    in_packet_next = in_packet;
    if (take) begin
      in_packet_next = ~beat_last;
    end

    shot_active_next = shot_active;
    if (start) begin
      shot_active_next = 1'b1;
    end
    if (shot_end) begin
      shot_active_next = 1'b0;
    end

    filling_next = filling;
    if (short_end) begin
      filling_next = 1'b1;
    end
    if (shot_end) begin
      filling_next = 1'b0;
    end
  end

  // Ready is registered, so it is raised only when a beat arriving next cycle
  // will be taken in that cycle. The input register then never overflows.
  // Ready also drops for one cycle after every tlast, because whether the
  // next packet may start is known only once the tlast beat is in. A beat
  // accepted now without tlast makes the next one part of its packet, so the
  // boundary rule is not applied to it; a first beat still on its way to the
  // input register would otherwise drop ready inside its own packet when the
  // enable rises with it.
  logic beat_in;
  logic last_in;

  assign hold_next          = beat_full & ~take;
  assign first_blocked_next = ~in_packet_next
                            & (filling_next | (enable_in & ~(slices_ready_in & ~shot_active_next)));
  assign beat_in            = ready_q & ascan_tvalid;
  assign last_in            = beat_in & ascan_tlast;

  // --------------------------------------------------------------------------
  // Stream input
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      beat_full <= 1'b0;
    end else begin
      ready_q   <= ~hold_next & ~last_in & (beat_in | ~first_blocked_next);
      beat_full <= beat_in | hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_data   <= ascan_tdata;
      beat_last   <= ascan_tlast;
      beat_enable <= enable_q;
    end
  end

  assign ascan_tready = ready_q;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q       <= 1'b0;
      slices_ready_q <= 1'b0;
      in_packet      <= 1'b0;
      packet_shot    <= 1'b0;
      shot_active    <= 1'b0;
      filling        <= 1'b0;
      beat_count     <= '0;
      framing_error  <= 1'b0;
    end else begin
      enable_q       <= enable_in;
      slices_ready_q <= slices_ready_in;
      in_packet      <= in_packet_next;
      shot_active    <= shot_active_next;
      filling        <= filling_next;

      if (take & ~in_packet) begin
        packet_shot <= beat_enable;
      end
      if (long_end) begin
        packet_shot <= 1'b0;
      end

      if (store) begin
        beat_count <= beat_count + 11'd1;
      end

      if (short_end | long_end) begin
        framing_error <= 1'b1;
      end else if (framing_clear_in) begin
        framing_error <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Four-beat gather
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (store & (beat_count[1:0] == 2'(j))) begin
        gather[j] <= store_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link dealer
  // --------------------------------------------------------------------------
  // Slice s owns half s mod 2 of beat s div 2 of a group. Its link word w is
  // bits [32w +: 32] of that half.
  logic [255:0] group_beat [0:3];

  assign group_beat[0] = gather[0];
  assign group_beat[1] = gather[1];
  assign group_beat[2] = gather[2];
  assign group_beat[3] = store_data;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (group_done) begin
        deal[s] <= group_beat[s / 2][128 * (s % 2) +: 128];
      end else begin
        deal[s] <= {32'd0, deal[s][127:32]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_start <= 1'b0;
      deal_word  <= '0;
    end else begin
      if (group_done) begin
        link_valid <= 1'b1;
        link_start <= (beat_count[10:2] == '0);
        deal_word  <= '0;
      end else begin
        link_start <= 1'b0;
        if (deal_word == 2'd3) begin
          link_valid <= 1'b0;
        end
        if (link_valid) begin
          deal_word <= deal_word + 2'd1;
        end
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_link
    assign link_data[32 * s +: 32] = deal[s][31:0];
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // A beat is judged one cycle after the enable that it carries, so the echo
  // lags that enable by two cycles. Busy then already covers a shot that the
  // old enable value started when the new value is echoed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_lag  <= 1'b0;
      enable_echo <= 1'b0;
      busy        <= 1'b0;
    end else begin
      enable_lag  <= enable_q;
      enable_echo <= enable_lag;
      busy        <= shot_active | link_valid;
    end
  end

endmodule
