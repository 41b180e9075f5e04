// ============================================================================
// host_core.sv  Host write execution and configuration bus on core_clk
// ============================================================================
module host_core #(
  parameter int ACK_HOLD = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // handshake with the fabric side
  input  logic        fabric_open,
  output logic        core_alive,

  // read side of the queue
  output logic        queue_run,
  output logic        pop,
  input  logic [48:0] entry,
  input  logic        empty,

  // A-scan receiver
  output logic        enable,
  output logic        framing_clear,
  input  logic        enable_echo,
  input  logic        framing_error,

  // engine status
  input  logic        busy,

  // status registers read by the fabric side
  output logic [2:0]  ctrl_applied,
  output logic        busy_status,
  output logic        framing_status,
  output logic        table_dropped,

  // configuration bus
  output logic [7:0]  cfg_valid,
  output logic [1:0]  cfg_sel,
  output logic [10:0] cfg_addr,
  output logic [63:0] cfg_data
);

  localparam int HOLD_BITS = $clog2(ACK_HOLD + 1);

  // --------------------------------------------------------------------------
  // Queue open state
  // --------------------------------------------------------------------------
  logic open_sync;
  logic active;

  sync_2ff #(.WIDTH(1)) u_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_open),
    .q     (open_sync)
  );

  assign active    = open_sync;
  assign queue_run = active;

  // --------------------------------------------------------------------------
  // Entry stage
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    CTRL_IDLE,
    CTRL_ECHO,
    CTRL_HOLD
  } ctrl_t;

  ctrl_t       ctrl_state;
  logic        entry_valid;
  logic [16:0] entry_addr;
  logic [31:0] entry_data;
  logic        entry_is_reg;
  logic        entry_is_ctrl;

  assign entry_is_reg  = entry_addr[16:15] == 2'b00;
  assign entry_is_ctrl = entry_is_reg & (entry_addr[2:0] == 3'd0);

  // A CTRL write stops the queue until the A-scan receiver has applied it.
  assign pop = active & ~empty & (ctrl_state == CTRL_IDLE) & ~(entry_valid & entry_is_ctrl);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {entry_addr, entry_data} <= entry;
    end
  end

  // --------------------------------------------------------------------------
  // Entry decode
  // --------------------------------------------------------------------------
  logic        do_entry;
  logic        do_ctrl;
  logic        do_status;
  logic        do_setup;
  logic        do_twiddle;
  logic        do_table;
  logic [1:0]  setup_index;
  logic [31:0] setup_value;
  logic        table_all;
  logic [2:0]  table_slice;
  logic [1:0]  table_layer;
  logic [9:0]  table_index;

  assign do_entry    = entry_valid & active;
  assign do_ctrl     = do_entry & entry_is_ctrl;
  assign do_status   = do_entry & entry_is_reg & (entry_addr[2:0] == 3'd1);
  assign do_setup    = do_entry & entry_is_reg & (entry_addr[2:0] >= 3'd2) & (entry_addr[2:0] <= 3'd5);
  assign do_twiddle  = do_entry & (entry_addr[16:15] == 2'b01);
  assign do_table    = do_entry & entry_addr[16];
  assign setup_index = 2'(entry_addr[2:0] - 3'd2);
  assign table_all   = entry_addr[15];
  assign table_slice = entry_addr[14:12];
  assign table_layer = entry_addr[11:10];
  assign table_index = entry_addr[9:0];

  always_comb begin
    case (setup_index)
      tfm_pkg::SETUP_START_BIN: setup_value = {24'd0, entry_data[7:0]};
      tfm_pkg::SETUP_ROWS_M1:   setup_value = {23'd0, entry_data[8:0]};
      default:                  setup_value = {22'd0, entry_data[9:0]};
    endcase
  end

  // --------------------------------------------------------------------------
  // Table halves
  // --------------------------------------------------------------------------
  // Halves pair by their word, that is by target, layer and index without
  // its lowest bit. A half of another word takes the place of a held one.
  logic        held_valid;
  logic [14:0] held_key;
  logic        held_odd;
  logic [31:0] held_data;
  logic [14:0] table_key;
  logic        key_match;
  logic        pair_done;
  logic [63:0] pair_data;

  assign table_key = {table_all, table_slice, table_layer, table_index[9:1]};
  assign key_match = held_valid & (held_key == table_key);
  assign pair_done = do_table & key_match & (held_odd != table_index[0]);
  assign pair_data = table_index[0] ? {entry_data, held_data} : {held_data, entry_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid    <= 1'b0;
      table_dropped <= 1'b0;
    end else begin
      if (!active) begin
        held_valid <= 1'b0;
      end else if (do_table) begin
        held_valid <= ~pair_done;
        if (held_valid & ~key_match) begin
          table_dropped <= 1'b1;
        end
      end

      if (do_status & entry_data[3]) begin
        table_dropped <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_table & ~pair_done) begin
      held_key  <= table_key;
      held_odd  <= table_index[0];
      held_data <= entry_data;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (do_setup | do_twiddle) begin
      cfg_valid <= '1;
    end else if (pair_done) begin
      cfg_valid <= table_all ? 8'hFF : 8'(1) << table_slice;
    end else begin
      cfg_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_setup) begin
      cfg_sel  <= tfm_pkg::CFG_SETUP;
      cfg_addr <= {9'd0, setup_index};
      cfg_data <= {32'd0, setup_value};
    end else if (do_twiddle) begin
      cfg_sel  <= tfm_pkg::CFG_TWIDDLE;
      cfg_addr <= {3'd0, entry_addr[7:0]};
      cfg_data <= {32'd0, entry_data};
    end else if (pair_done) begin
      cfg_sel  <= tfm_pkg::CFG_TABLE;
      cfg_addr <= {table_layer, table_index[1], table_index[9:2]};
      cfg_data <= pair_data;
    end
  end

  // --------------------------------------------------------------------------
  // Enable and its acknowledge
  // --------------------------------------------------------------------------
  // The applied count moves ACK_HOLD cycles after the echo, one less after
  // busy_status has taken in any shot the old enable started. The clock
  // ratio makes that more than two fabric cycles, so busy is seen first.
  logic [HOLD_BITS-1:0] hold_count;
  logic [2:0]           applied_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_state <= CTRL_IDLE;
      enable     <= 1'b0;
      hold_count <= '0;
    end else begin
      case (ctrl_state)
        CTRL_ECHO: begin
          if (enable_echo == enable) begin
            ctrl_state <= CTRL_HOLD;
            hold_count <= HOLD_BITS'(ACK_HOLD - 1);
          end
        end
        CTRL_HOLD: begin
          if (hold_count == '0) begin
            ctrl_state <= CTRL_IDLE;
          end else begin
            hold_count <= hold_count - 1'b1;
          end
        end
        default: begin
          if (do_ctrl) begin
            enable     <= entry_data[0];
            ctrl_state <= CTRL_ECHO;
          end
        end
      endcase

      // A closed queue clears the enable, as the fabric copy is cleared.
      if (!active & enable) begin
        enable     <= 1'b0;
        ctrl_state <= CTRL_ECHO;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      applied_bin  <= '0;
      ctrl_applied <= '0;
    end else if ((ctrl_state == CTRL_HOLD) & (hold_count == '0)) begin
      applied_bin  <= applied_bin + 3'd1;
      ctrl_applied <= (applied_bin + 3'd1) ^ ((applied_bin + 3'd1) >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Status registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive     <= 1'b0;
      busy_status    <= 1'b0;
      framing_status <= 1'b0;
      framing_clear  <= 1'b0;
    end else begin
      core_alive     <= active | ((ctrl_state == CTRL_IDLE) & ~enable);
      busy_status    <= busy;
      framing_status <= framing_error;
      framing_clear  <= do_status & entry_data[2];
    end
  end

endmodule
