// ============================================================================
// host_fabric.sv  AHB-Lite slave and register copies on fabric_clk
// ============================================================================
module host_fabric (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [19:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // write side of the queue
  output logic        queue_run,
  output logic        push,
  output logic [48:0] push_data,
  input  logic        full,

  // handshake and status from core-domain registers
  output logic        fabric_open,
  input  logic        core_alive,
  input  logic [2:0]  ctrl_applied,
  input  logic        core_busy,
  input  logic        core_framing,
  input  logic        core_dropped
);

  // ID: the block's code in the upper bytes, the revision in the lowest,
  // drawn from the revision wrapper's tie cells.
  localparam logic [23:0] ID_CODE       = 24'h54464D;
  localparam logic [7:0]  ID_REVISION   = 8'h03;
  localparam logic [7:0]  MAX_START_BIN = 8'd128;

  // --------------------------------------------------------------------------
  // Synchronisers
  // --------------------------------------------------------------------------
  logic       alive_sync;
  logic [2:0] applied_sync;
  logic       busy_sync;
  logic       framing_sync;
  logic       dropped_sync;

  sync_2ff #(.WIDTH(1)) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (alive_sync)
  );

  sync_2ff #(.WIDTH(3)) u_applied_sync (
    .clk   (clk),
    .rst_n (queue_run),
    .d     (ctrl_applied),
    .q     (applied_sync)
  );

  // Busy leaves reset set, so nothing is let through before its first sample.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  sync_2ff #(.WIDTH(2)) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_dropped, core_framing}),
    .q     ({dropped_sync, framing_sync})
  );

  // --------------------------------------------------------------------------
  // Queue open sequence
  // --------------------------------------------------------------------------
  // The queue pointers clear on the third edge after fabric_open falls. The
  // core sees the fall through a synchroniser as deep as the pointer's, so it
  // stops reading before it can see them jump, at any clock ratio. No reset
  // here, since the delay must also hold when the fabric reset closes it.
  logic [2:0] open_stage;
  logic       accepting;

  always_ff @(posedge clk) begin
    open_stage[0] <= rst_n & alive_sync;
    open_stage[1] <= open_stage[0];
    open_stage[2] <= open_stage[1];
  end

  assign fabric_open = open_stage[0];
  assign queue_run   = open_stage[2];
  assign accepting   = &open_stage;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic       transfer;
  logic       aligned;
  logic       is_reg;
  logic [2:0] reg_index;
  logic       is_ctrl;
  logic       is_status;
  logic       is_setup;
  logic       is_start_bin;
  logic       is_id;
  logic       is_twiddle;
  logic       is_table;
  logic       is_table_all;
  logic       is_memory;
  logic       locked;
  logic       readable;
  logic       writable;
  logic       bad;

  assign transfer     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign aligned      = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign reg_index    = ahb_haddr[4:2];
  assign is_reg       = (ahb_haddr[19:17] == 3'b000) & (ahb_haddr[16:5] == '0);
  assign is_ctrl      = is_reg & (reg_index == 3'd0);
  assign is_status    = is_reg & (reg_index == 3'd1);
  assign is_setup     = is_reg & (reg_index >= 3'd2) & (reg_index <= 3'd5);
  assign is_start_bin = is_reg & (reg_index == 3'd2);
  assign is_id        = is_reg & (reg_index == 3'd7);
  assign is_twiddle   = (ahb_haddr[19:17] == 3'b001) & (ahb_haddr[16:10] == '0);
  assign is_table     = (ahb_haddr[19:17] == 3'b010) & (ahb_haddr[13:12] != 2'b11);
  assign is_table_all = (ahb_haddr[19:17] == 3'b011) & (ahb_haddr[16:14] == '0)
                      & (ahb_haddr[13:12] != 2'b11);
  assign is_memory    = is_twiddle | is_table | is_table_all;

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_CHECK,
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  phase_t      phase;
  logic [16:0] data_addr;
  logic        data_ctrl;
  logic [2:0]  read_sel;
  logic        enable_copy;
  logic        ctrl_pending;

  // A CTRL write still in its data phase counts as unacknowledged.
  assign locked   = enable_copy | busy_sync | ctrl_pending | ((phase == PHASE_WRITE) & data_ctrl);
  assign readable = is_ctrl | is_status | is_setup | is_id | is_memory;
  assign writable = is_ctrl | is_status | ((is_setup | is_memory) & ~locked);
  assign bad      = ~accepting | ~aligned | (ahb_hwrite ? ~writable : ~readable);

  // A write that finds the queue closed gives the first ERROR cycle itself.
  logic error_first;

  assign error_first   = (phase == PHASE_ERROR1) | ((phase == PHASE_WRITE) & ~accepting);
  assign ahb_hreadyout = (phase == PHASE_IDLE) | (phase == PHASE_ERROR2)
                       | ((phase == PHASE_WRITE) & accepting & ~full);
  assign ahb_hresp     = error_first | (phase == PHASE_ERROR2);
  assign push          = (phase == PHASE_WRITE) & accepting & ~full;
  assign push_data     = {data_addr, ahb_hwdata};

  // A master that leaves reset before the synchroniser releases this side
  // gets ERROR, not a transfer that is silently dropped. Every first ERROR
  // cycle, including a write refused by a closed queue, is followed by the
  // second when the reset arrives, so the master never sees a cut ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ctrl <= 1'b0;
      read_sel  <= '0;
      if (error_first) begin
        phase <= PHASE_ERROR2;
      end else if (ahb_hreadyout & transfer) begin
        phase <= PHASE_ERROR1;
      end else begin
        phase <= PHASE_IDLE;
      end
    end else begin
      case (phase)
        PHASE_WRITE: begin
          if (!accepting) begin
            phase <= PHASE_ERROR2;
          end
        end
        PHASE_CHECK: begin
          phase <= (ahb_hwdata[7:0] <= MAX_START_BIN) ? PHASE_WRITE : PHASE_ERROR1;
        end
        PHASE_ERROR1: begin
          phase <= PHASE_ERROR2;
        end
        default: begin
        end
      endcase

      if (ahb_hreadyout) begin
        read_sel  <= '0;
        data_ctrl <= 1'b0;
        if (!transfer) begin
          phase <= PHASE_IDLE;
        end else if (bad) begin
          phase <= PHASE_ERROR1;
        end else if (!ahb_hwrite) begin
          phase    <= PHASE_IDLE;
          read_sel <= is_reg ? ((reg_index == 3'd7) ? 3'd7 : reg_index + 3'd1) : 3'd0;
        end else begin
          phase     <= is_start_bin ? PHASE_CHECK : PHASE_WRITE;
          data_ctrl <= is_ctrl;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hreadyout & transfer) begin
      data_addr <= ahb_haddr[18:2];
    end
  end

  // --------------------------------------------------------------------------
  // Register copies
  // --------------------------------------------------------------------------
  logic [7:0] start_bin_copy;
  logic [8:0] rows_copy;
  logic [9:0] layer1_copy;
  logic [9:0] layer2_copy;
  logic       push_reg;
  logic [2:0] push_index;

  assign push_reg   = push & (data_addr[16:3] == '0);
  assign push_index = data_addr[2:0];

  always_ff @(posedge clk) begin
    if (!queue_run) begin
      enable_copy    <= 1'b0;
      start_bin_copy <= '0;
      rows_copy      <= '0;
      layer1_copy    <= '0;
      layer2_copy    <= '0;
    end else if (push_reg) begin
      case (push_index)
        3'd0: enable_copy    <= ahb_hwdata[0];
        3'd2: start_bin_copy <= ahb_hwdata[7:0];
        3'd3: rows_copy      <= ahb_hwdata[8:0];
        3'd4: layer1_copy    <= ahb_hwdata[9:0];
        3'd5: layer2_copy    <= ahb_hwdata[9:0];
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Enable acknowledge
  // --------------------------------------------------------------------------
  logic [2:0] issued_bin;
  logic [2:0] issued_gray;
  logic       ack_enable;

  always_ff @(posedge clk) begin
    if (!queue_run) begin
      issued_bin  <= '0;
      issued_gray <= '0;
      ack_enable  <= 1'b0;
    end else begin
      if (push_reg & (push_index == 3'd0)) begin
        issued_bin  <= issued_bin + 3'd1;
        issued_gray <= (issued_bin + 3'd1) ^ ((issued_bin + 3'd1) >> 1);
      end
      if (!ctrl_pending) begin
        ack_enable <= enable_copy;
      end
    end
  end

  assign ctrl_pending = issued_gray != applied_sync;

  // --------------------------------------------------------------------------
  // Reset seen (STATUS[4])
  // --------------------------------------------------------------------------
  // Set while the fabric reset or the core reset is in effect on this side:
  // the core reset arrives through u_alive_sync, since the core holds
  // core_alive at 0 in its reset. Either closes the queue, which clears the
  // fabric copies of CTRL and the setup registers. Cleared by a write of 1 to
  // STATUS[4] at the write's data phase; a reset in the same cycle wins.
  // Transfers answer ERROR until the queue has reopened, so the first OKAY
  // after any reset reads the bit as 1. Power-up passes through the fabric
  // reset, which sets it.
  logic reset_seen;
  logic clear_seen;

  assign clear_seen = push_reg & (push_index == 3'd1) & ahb_hwdata[4];

  always_ff @(posedge clk) begin
    if (!(rst_n & alive_sync)) begin
      reset_seen <= 1'b1;
    end else if (clear_seen) begin
      reset_seen <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric reset seen (STATUS[5])
  // --------------------------------------------------------------------------
  // Set in every cycle in which the synchronised fabric reset is low; the
  // core reset alone leaves it, so a host that cleared STATUS[5:4] tells a
  // core reset alone by STATUS[4] = 1 with STATUS[5] = 0. Cleared by a write
  // of 1 to STATUS[5] at the write's data phase; a fabric reset in the same
  // cycle wins. Power-up passes through the fabric reset, which sets it.
  logic fabric_seen;
  logic clear_fabric_seen;

  assign clear_fabric_seen = push_reg & (push_index == 3'd1) & ahb_hwdata[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_seen <= 1'b1;
    end else if (clear_fabric_seen) begin
      fabric_seen <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Revision byte
  // --------------------------------------------------------------------------
  logic [7:0] revision_byte;

  revision #(.VALUE(ID_REVISION)) u_revision (
    .rev (revision_byte)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_comb begin
    case (read_sel)
      3'd1:    ahb_hrdata = {31'd0, enable_copy};
      3'd2:    ahb_hrdata = {26'd0, fabric_seen, reset_seen, dropped_sync, framing_sync, busy_sync,
                             ack_enable};
      3'd3:    ahb_hrdata = {24'd0, start_bin_copy};
      3'd4:    ahb_hrdata = {23'd0, rows_copy};
      3'd5:    ahb_hrdata = {22'd0, layer1_copy};
      3'd6:    ahb_hrdata = {22'd0, layer2_copy};
      3'd7:    ahb_hrdata = {ID_CODE, revision_byte};
      default: ahb_hrdata = '0;
    endcase
  end

endmodule
