// Register ring

module reg_ring
  import simrx_pkg::*;
#(
  parameter int N = NUM_SUBCARRIERS
) (
  // ring side
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_frame,
  input  logic                 ring_din,
  output logic                 ring_dout,
  output logic                 rx_reset,
  output logic                 bist_done_pad,
  output logic                 bist_fail_pad,

  // core side
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_done,
  input  logic                 bist_fail,

  output logic [N-1:0]         cfg_sc_enable,
  output logic                 cfg_agc_enable,
  output logic [4:0]           cfg_manual_gain,
  output logic [8:0]           cfg_nfs_threshold,
  output logic [11:0]          cfg_high_target,
  output logic [11:0]          cfg_low_target,
  output logic [3:0]           cfg_decay_windows,
  output logic [3:0]           cfg_carrier_kp,
  output logic [3:0]           cfg_carrier_ki,
  output logic [3:0]           cfg_timing_kp,
  output logic [3:0]           cfg_timing_ki,
  output logic [8:0]           cfg_lock_on,
  output logic [8:0]           cfg_lock_off,
  output logic [N-1:0][23:0]   cfg_freq_word,
  output logic                 config_loaded,

  input  logic                 fifo_overflow,
  input  logic                 rx_lock,
  input  logic [N-1:0]         lock_mask,
  input  logic [N-1:0]         aligned_mask,
  input  logic [N-1:0]         inverted_mask,
  input  logic [4:0]           gain,
  input  logic [11:0]          nfs_count_last,
  input  logic [11:0]          ovr_count_last,
  input  logic [15:0]          released_count,
  input  logic [8:0]           release_tag,
  input  logic [N-1:0][7:0]    weight,
  input  logic [N-1:0][23:0]   freq_corr,
  input  logic [7:0]           write_pointer,
  input  logic                 wrapped,

  output logic                 read_req,
  output logic [7:0]           read_addr,
  input  logic                 read_ack,
  input  logic [63:0]          read_data
);

  localparam int SHADOWS = 6 + N;

  // frame shifter
  logic [FRAME_BITS-1:0] shift;
  logic [5:0]            bit_count;
  logic                  frame_q;
  logic                  frame_end;
  logic                  frame_good;
  logic                  cmd_write;
  logic [6:0]            cmd_addr;
  logic [31:0]           cmd_data;

  // shadows and ring registers
  logic [N-1:0]          sc_enable;
  logic                  agc_enable;
  logic [4:0]            manual_gain;
  logic [8:0]            nfs_threshold;
  logic [11:0]           high_target;
  logic [11:0]           low_target;
  logic [3:0]            decay_windows;
  logic [15:0]           loop_gains;
  logic [8:0]            lock_on;
  logic [8:0]            lock_off;
  logic [N-1:0][23:0]    freq_word;
  logic [7:0]            fade_addr;
  logic [31:0]           fade_high;
  logic [SHADOWS-1:0]    dirty;
  logic [SHADOWS-1:0]    host_dirty;
  logic [SHADOWS-1:0][31:0] shadow_word;
  logic [31:0]           ring_read_value;
  logic                  core_address;

  // transfer engine
  logic                  core_ready_ring;
  logic                  ack_ring;
  logic                  xfer_req;
  logic                  xfer_write;
  logic [6:0]            xfer_addr;
  logic [31:0]           xfer_wdata;
  logic                  xfer_answer;
  logic                  read_pending;
  logic [6:0]            read_pending_addr;
  logic                  answer_wanted;
  logic                  config_pending;
  logic                  xfer_start;
  logic                  answer_load;
  logic [SHADOWS-1:0]    dirty_pick;
  logic [31:0]           dirty_word;
  logic [6:0]            dirty_addr;
  logic [63:0]           rdata;

  // BIST flags
  logic                  bist_done_ring;

  // decode the completed frame
  assign frame_end  = frame_q && !ring_frame;
  assign frame_good = (bit_count == 6'(FRAME_BITS));
  assign cmd_write  = shift[39];
  assign cmd_addr   = shift[38:32];
  assign cmd_data   = shift[31:0];
  assign ring_dout  = shift[39];

  // format the shadow words in register layout
  always_comb begin
    shadow_word[0] = '0;
    shadow_word[0][15:8]  = 8'(sc_enable);
    shadow_word[0][16]    = agc_enable;
    shadow_word[0][28:24] = manual_gain;
    shadow_word[1] = {23'b0, nfs_threshold};
    shadow_word[2] = {4'b0, low_target, 4'b0, high_target};
    shadow_word[3] = {28'b0, decay_windows};
    shadow_word[4] = {16'b0, loop_gains};
    shadow_word[5] = {7'b0, lock_off, 7'b0, lock_on};
    for (int k = 0; k < N; k++) begin
      shadow_word[6 + k] = {8'b0, freq_word[k]};
    end
  end

  // map a shadow index to its address
  function automatic logic [6:0] shadow_address(input int index);
    if (index < 6) begin
      return 7'(int'(ADDR_CONTROL) + index);
    end
    return 7'(int'(ADDR_FREQ_BASE) + index - 6);
  endfunction

  // answer ring-side reads at once
  always_comb begin
    ring_read_value = '0;
    core_address    = 1'b0;
    case (cmd_addr)
      ADDR_ID:           ring_read_value = CHIP_ID;
      ADDR_CONTROL:      ring_read_value = shadow_word[0] | {31'b0, rx_reset};
      ADDR_FADE_ADDR:    ring_read_value = {24'b0, fade_addr};
      ADDR_FADE_DATA_HI: ring_read_value = fade_high;
      ADDR_STATUS,
      ADDR_AGC_STATUS,
      ADDR_SYMBOLS,
      ADDR_FADE_DATA_LO,
      ADDR_FADE_WPTR:    core_address = 1'b1;
      default: begin
        for (int j = 1; j < SHADOWS; j++) begin
          if (cmd_addr == shadow_address(j)) begin
            ring_read_value = shadow_word[j];
          end
        end
        for (int k = 0; k < N; k++) begin
          if (cmd_addr == 7'(ADDR_SC_STATUS + k)) begin
            core_address = 1'b1;
          end
        end
      end
    endcase
  end

  // mark shadows written by this frame
  always_comb begin
    host_dirty = '0;
    for (int j = 0; j < SHADOWS; j++) begin
      if (frame_end && frame_good && cmd_write && cmd_addr == shadow_address(j)) begin
        host_dirty[j] = 1'b1;
      end
    end
  end

  // pick the lowest dirty shadow
  always_comb begin
    dirty_pick = '0;
    dirty_word = '0;
    dirty_addr = '0;
    for (int j = SHADOWS - 1; j >= 0; j--) begin
      if (dirty[j]) begin
        dirty_pick = '0;
        dirty_pick[j] = 1'b1;
        dirty_word = shadow_word[j];
        dirty_addr = shadow_address(j);
      end
    end
  end

  // load a core answer only before the next frame begins
  assign answer_load = !ring_frame && !frame_end && answer_wanted && xfer_req && ack_ring && xfer_answer;

  assign xfer_start = core_ready_ring && !xfer_req && !ack_ring &&
                      (read_pending || (|dirty) || config_pending);

  // shift frames and load responses
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift         <= '0;
      bit_count     <= '0;
      frame_q       <= 1'b0;
      answer_wanted <= 1'b0;
    end else begin
      frame_q <= ring_frame;

      if (ring_frame) begin
        shift         <= {shift[FRAME_BITS-2:0], ring_din};
        answer_wanted <= 1'b0;
        if (bit_count <= 6'(FRAME_BITS)) begin
          bit_count <= bit_count + 6'd1;
        end
      end else begin
        bit_count <= '0;
      end

      if (frame_end) begin
        if (!frame_good) begin
          shift <= '0;
        end else if (!cmd_write && core_address) begin
          shift <= {1'b0, cmd_addr, 32'b0};
          answer_wanted <= core_ready_ring;
        end else if (!cmd_write) begin
          shift <= {1'b1, cmd_addr, ring_read_value};
        end
      end

      if (answer_load) begin
        shift         <= {1'b1, xfer_addr, rdata[31:0]};
        answer_wanted <= 1'b0;
      end

      if (!core_ready_ring && !frame_end) begin
        answer_wanted <= 1'b0;
      end
    end
  end

  // write shadows and ring registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_reset      <= 1'b0;
      sc_enable     <= '1;
      agc_enable    <= 1'b1;
      manual_gain   <= GAIN_RESET;
      nfs_threshold <= NFS_THRESHOLD_RESET;
      high_target   <= HIGH_TARGET_RESET;
      low_target    <= LOW_TARGET_RESET;
      decay_windows <= DECAY_RESET;
      loop_gains    <= {TIMING_KI_RESET, TIMING_KP_RESET, CARRIER_KI_RESET, CARRIER_KP_RESET};
      lock_on       <= LOCK_ON_RESET;
      lock_off      <= LOCK_OFF_RESET;
      fade_addr     <= '0;
      for (int k = 0; k < N; k++) begin
        freq_word[k] <= FREQ_DEFAULT_WORDS[24 * k +: 24];
      end
    end else if (frame_end && frame_good && cmd_write) begin
      case (cmd_addr)
        ADDR_CONTROL: begin
          rx_reset    <= cmd_data[0];
          sc_enable   <= cmd_data[8 +: N];
          agc_enable  <= cmd_data[16];
          manual_gain <= cmd_data[28:24];
        end
        ADDR_AGC_THRESHOLD: nfs_threshold <= cmd_data[8:0];
        ADDR_AGC_TARGETS: begin
          high_target <= cmd_data[11:0];
          low_target  <= cmd_data[27:16];
        end
        ADDR_AGC_DECAY:     decay_windows <= cmd_data[3:0];
        ADDR_LOOP_GAINS:    loop_gains    <= cmd_data[15:0];
        ADDR_LOCK_LEVELS: begin
          lock_on  <= cmd_data[8:0];
          lock_off <= cmd_data[24:16];
        end
        ADDR_FADE_ADDR:     fade_addr <= cmd_data[7:0];
        default: begin
          for (int k = 0; k < N; k++) begin
            if (cmd_addr == 7'(ADDR_FREQ_BASE + k)) begin
              freq_word[k] <= cmd_data[23:0];
            end
          end
        end
      endcase
    end
  end

  // run the transfer engine
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      xfer_req          <= 1'b0;
      xfer_write        <= 1'b0;
      xfer_addr         <= '0;
      xfer_wdata        <= '0;
      xfer_answer       <= 1'b0;
      read_pending      <= 1'b0;
      read_pending_addr <= '0;
      dirty             <= '1;
      config_pending    <= 1'b1;
      fade_high         <= '0;
    end else begin
      if (xfer_req && ack_ring) begin
        xfer_req <= 1'b0;
        if (answer_load && xfer_addr == ADDR_FADE_DATA_LO) begin
          fade_high <= rdata[63:32];
        end
      end

      if (xfer_start) begin
        xfer_req <= 1'b1;
        if (read_pending) begin
          xfer_write   <= 1'b0;
          xfer_addr    <= read_pending_addr;
          xfer_wdata   <= {24'b0, fade_addr};
          xfer_answer  <= answer_wanted;
          read_pending <= 1'b0;
        end else if (|dirty) begin
          xfer_write  <= 1'b1;
          xfer_addr   <= dirty_addr;
          xfer_wdata  <= dirty_word;
          xfer_answer <= 1'b0;
          dirty       <= dirty & ~dirty_pick;
        end else begin
          xfer_write     <= 1'b1;
          xfer_addr      <= ADDR_CONFIG_DONE;
          xfer_wdata     <= '0;
          xfer_answer    <= 1'b0;
          config_pending <= 1'b0;
        end
      end

      // an answer in flight is dropped once the next frame begins
      if (ring_frame) begin
        xfer_answer <= 1'b0;
      end

      if (frame_end && frame_good && !cmd_write && core_address && core_ready_ring) begin
        read_pending      <= 1'b1;
        read_pending_addr <= cmd_addr;
      end

      if (|host_dirty) begin
        dirty <= (xfer_start && !read_pending ? dirty & ~dirty_pick : dirty) | host_dirty;
      end

      // hold transfers and drop the handshake while the core is in reset
      if (!core_ready_ring) begin
        xfer_req       <= 1'b0;
        read_pending   <= 1'b0;
        dirty          <= '1;
        config_pending <= 1'b1;
      end
    end
  end

  // synchronize BIST done and load fail with it
  sync_2ff u_bist_done_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bist_done),
    .q     (bist_done_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bist_done_pad <= 1'b0;
      bist_fail_pad <= 1'b0;
    end else if (!bist_done_ring) begin
      bist_done_pad <= 1'b0;
      bist_fail_pad <= 1'b0;
    end else if (!bist_done_pad) begin
      bist_done_pad <= 1'b1;
      bist_fail_pad <= bist_fail;
    end
  end

  // core-side register block
  reg_ring_core #(
    .N (N)
  ) u_core_side (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .xfer_req          (xfer_req),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .ack_ring          (ack_ring),
    .rdata             (rdata),
    .core_ready_ring   (core_ready_ring),
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_sc_enable     (cfg_sc_enable),
    .cfg_agc_enable    (cfg_agc_enable),
    .cfg_manual_gain   (cfg_manual_gain),
    .cfg_nfs_threshold (cfg_nfs_threshold),
    .cfg_high_target   (cfg_high_target),
    .cfg_low_target    (cfg_low_target),
    .cfg_decay_windows (cfg_decay_windows),
    .cfg_carrier_kp    (cfg_carrier_kp),
    .cfg_carrier_ki    (cfg_carrier_ki),
    .cfg_timing_kp     (cfg_timing_kp),
    .cfg_timing_ki     (cfg_timing_ki),
    .cfg_lock_on       (cfg_lock_on),
    .cfg_lock_off      (cfg_lock_off),
    .cfg_freq_word     (cfg_freq_word),
    .config_loaded     (config_loaded),
    .fifo_overflow     (fifo_overflow),
    .rx_lock           (rx_lock),
    .lock_mask         (lock_mask),
    .aligned_mask      (aligned_mask),
    .inverted_mask     (inverted_mask),
    .gain              (gain),
    .nfs_count_last    (nfs_count_last),
    .ovr_count_last    (ovr_count_last),
    .released_count    (released_count),
    .release_tag       (release_tag),
    .weight            (weight),
    .freq_corr         (freq_corr),
    .write_pointer     (write_pointer),
    .wrapped           (wrapped),
    .read_req          (read_req),
    .read_addr         (read_addr),
    .read_ack          (read_ack),
    .read_data         (read_data)
  );

endmodule
