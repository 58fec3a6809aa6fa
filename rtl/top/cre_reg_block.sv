// -----------------------------------------------------------------------------
// cre_reg_block.sv  AXI4-Lite register port and interrupt
// -----------------------------------------------------------------------------

module cre_reg_block
  import cre_pkg::*;
(
  input  logic                                  clk_reg,
  input  logic                                  reg_reset,
  input  logic                                  core_reset_sampled,
  input  logic                                  core_reset_early,
  input  logic                                  core_ready,

  // AXI4-Lite
  input  logic                                  axi_awvalid,
  output logic                                  axi_awready,
  input  logic [11:0]                           axi_awaddr,
  input  logic                                  axi_wvalid,
  output logic                                  axi_wready,
  input  logic [31:0]                           axi_wdata,
  input  logic [3:0]                            axi_wstrb,
  output logic                                  axi_bvalid,
  input  logic                                  axi_bready,
  output logic [1:0]                            axi_bresp,
  input  logic                                  axi_arvalid,
  output logic                                  axi_arready,
  input  logic [11:0]                           axi_araddr,
  output logic                                  axi_rvalid,
  input  logic                                  axi_rready,
  output logic [31:0]                           axi_rdata,
  output logic [1:0]                            axi_rresp,
  output logic                                  irq,

  // Commands, each held for one clk_reg cycle
  output logic                                  open_request,
  output logic [JOB_WIDTH-1:0]                  open_job,
  output logic                                  open_format,
  output logic [ROW_WIDTH-1:0]                  open_base,
  output logic [COUNT_WIDTH-1:0]                open_count,
  output logic [BEATS_WIDTH-1:0]                open_expect,
  output logic                                  done_clear_request,
  output logic [NUM_JOBS-1:0]                   done_clear_mask,
  output logic                                  bist_start,

  // Core status
  input  logic                                  open_busy,
  input  logic                                  open_valid,
  input  logic [1:0]                            open_code,
  input  logic [JOB_WIDTH-1:0]                  open_result_job,
  input  logic                                  bist_busy,
  input  logic                                  bist_done,
  input  logic [NUM_SLICES*MACROS-1:0]          bist_fail_map,
  input  logic [NUM_JOBS-1:0][1:0]              job_state,
  input  logic [NUM_JOBS-1:0]                   job_format,
  input  logic [NUM_JOBS-1:0][ROW_WIDTH-1:0]    job_base,
  input  logic [NUM_JOBS-1:0][COUNT_WIDTH-1:0]  job_count,
  input  logic [NUM_JOBS-1:0][BEATS_WIDTH-1:0]  job_expect,
  input  logic [NUM_JOBS-1:0][BEATS_WIDTH-1:0]  job_received,
  input  logic [NUM_JOBS-1:0]                   job_error,
  input  logic [NUM_JOBS-1:0]                   job_done,
  input  logic [31:0]                           dropped
);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_OPEN,
    WRITE_WAIT,
    WRITE_RESPOND
  } write_step_t;

  logic                 core_open;
  logic                 port_closed;
  logic                 aw_full;
  logic [11:2]          aw_address;
  logic                 w_full;
  logic [31:0]          w_data;
  logic [3:0]           w_strobe;
  logic                 bvalid;
  write_step_t          write_step;
  logic                 open_lost;
  logic                 write_mapped;

  logic                 ar_full;
  logic [11:2]          ar_address;
  logic                 rvalid;
  logic [31:0]          read_data;
  logic                 read_mapped;
  logic [JOB_WIDTH-1:0] read_job;

  logic [3:0]           unused_byte_address;
  logic [NUM_JOBS-1:0]  irq_enable;
  logic                 irq_level;
  logic [NUM_JOBS-1:0]  clear_mask;

  // Byte address bits below the word are ignored
  assign unused_byte_address = {axi_awaddr[1:0], axi_araddr[1:0]};

  // ---------------------------------------------------------------------------
  // Port gating
  // ---------------------------------------------------------------------------

  // A core reset closes the readies from core_open, a clk_reg flop, so the
  // master and the channel flops always see the same handshake, and they close
  // at least one clk edge before the core takes its reset. The register reset
  // gates them at once, because it resets the channel flops themselves at the
  // next clk_reg edge.
  always_ff @(posedge clk_reg) begin
    core_open <= core_ready & ~core_reset_sampled;
  end

  assign port_closed = reg_reset | ~core_open;

  assign axi_awready = ~aw_full & ~port_closed;
  assign axi_wready  = ~w_full & ~port_closed;
  assign axi_arready = ~ar_full & ~port_closed;
  assign axi_bvalid  = bvalid & ~reg_reset;
  assign axi_rvalid  = rvalid & ~reg_reset;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  always_comb begin
    write_mapped = (aw_address[11:6] == 6'd0) & (aw_address[5:2] <= ADDR_DROPPED[5:2]);
    write_mapped = write_mapped | (aw_address[11:8] == ADDR_JOB_STATUS[11:8]);
  end

  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_clear
    assign clear_mask[8*byte_lane +: 8] = w_strobe[byte_lane] ? w_data[8*byte_lane +: 8] : 8'd0;
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      aw_full            <= 1'b0;
      w_full             <= 1'b0;
      bvalid             <= 1'b0;
      axi_bresp          <= RESP_OKAY;
      write_step         <= WRITE_IDLE;
      open_lost          <= 1'b0;
      open_request       <= 1'b0;
      done_clear_request <= 1'b0;
      bist_start         <= 1'b0;
      open_base          <= '0;
      open_count         <= '0;
      open_expect        <= '0;
      irq_enable         <= '0;
    end else begin
      open_request       <= 1'b0;
      done_clear_request <= 1'b0;
      bist_start         <= 1'b0;

      if (axi_awvalid & axi_awready) begin
        aw_full <= 1'b1;
      end
      if (axi_wvalid & axi_wready) begin
        w_full <= 1'b1;
      end

      case (write_step)
        WRITE_IDLE: begin
          if (aw_full & w_full) begin
            open_lost <= 1'b0;
            axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
            if (write_mapped & (aw_address[11:2] == ADDR_JOB_OPEN[11:2]) & w_strobe[0]) begin
              open_request <= 1'b1;
              write_step   <= WRITE_OPEN;
            end else begin
              bvalid     <= 1'b1;
              write_step <= WRITE_RESPOND;
            end

            if (write_mapped) begin
              case (aw_address[11:2])
                ADDR_BIST_CONTROL[11:2]: begin
                  bist_start <= w_strobe[0] & w_data[0];
                end
                ADDR_JOB_BASE[11:2]: begin
                  if (w_strobe[0]) begin
                    open_base <= w_data[7:0];
                  end
                  if (w_strobe[2]) begin
                    open_count[7:0] <= w_data[23:16];
                  end
                  if (w_strobe[3]) begin
                    open_count[8] <= w_data[24];
                  end
                end
                ADDR_JOB_EXPECT[11:2]: begin
                  if (w_strobe[0]) begin
                    open_expect[7:0] <= w_data[7:0];
                  end
                  if (w_strobe[1]) begin
                    open_expect[15:8] <= w_data[15:8];
                  end
                end
                ADDR_DONE[11:2]: begin
                  done_clear_request <= |w_strobe;
                end
                ADDR_IRQ_ENABLE[11:2]: begin
                  for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
                    if (w_strobe[byte_lane]) begin
                      irq_enable[8*byte_lane +: 8] <= w_data[8*byte_lane +: 8];
                    end
                  end
                end
                default: ;
              endcase
            end
          end
        end

        // The core takes the request at the clk edge that ends this cycle and
        // holds open_busy until OPEN_RESULT is written.
        WRITE_OPEN: begin
          open_lost  <= open_lost | core_reset_early;
          write_step <= WRITE_WAIT;
        end

        WRITE_WAIT: begin
          open_lost <= open_lost | core_reset_early;
          if (~open_busy) begin
            bvalid     <= 1'b1;
            axi_bresp  <= (open_lost | core_reset_early) ? RESP_SLVERR : RESP_OKAY;
            write_step <= WRITE_RESPOND;
          end
        end

        default: begin
          if (axi_bvalid & axi_bready) begin
            bvalid     <= 1'b0;
            aw_full    <= 1'b0;
            w_full     <= 1'b0;
            write_step <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (axi_awvalid & axi_awready) begin
      aw_address <= axi_awaddr[11:2];
    end
    if (axi_wvalid & axi_wready) begin
      w_data   <= axi_wdata;
      w_strobe <= axi_wstrb;
    end
  end

  assign open_job        = w_data[4:0];
  assign open_format     = w_data[8];
  assign done_clear_mask = clear_mask;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  assign read_job = ar_address[6:2];

  always_comb begin
    read_data   = 32'd0;
    read_mapped = 1'b1;
    if (ar_address[11:8] == ADDR_JOB_STATUS[11:8]) begin
      if (ar_address[7] == ADDR_JOB_COUNT[7]) begin
        read_data[15:0]  = job_received[read_job];
        read_data[31:16] = job_expect[read_job];
      end else begin
        read_data[1:0]   = job_state[read_job];
        read_data[2]     = job_format[read_job];
        read_data[3]     = job_error[read_job];
        read_data[4]     = job_done[read_job];
        read_data[15:8]  = job_base[read_job];
        read_data[24:16] = job_count[read_job];
      end
    end else if (ar_address[11:6] == 6'd0) begin
      case (ar_address[5:2])
        ADDR_ID[5:2]: begin
          read_data = CHIP_ID;
        end
        ADDR_STATUS[5:2]: begin
          read_data[0] = core_ready;
          read_data[1] = bist_busy;
          read_data[2] = bist_done;
          read_data[3] = |bist_fail_map;
        end
        ADDR_BIST_FAIL[5:2]: begin
          read_data = bist_fail_map;
        end
        ADDR_JOB_BASE[5:2]: begin
          read_data[7:0]   = open_base;
          read_data[24:16] = open_count;
        end
        ADDR_JOB_EXPECT[5:2]: begin
          read_data[15:0] = open_expect;
        end
        ADDR_OPEN_RESULT[5:2]: begin
          read_data[1:0]  = open_code;
          read_data[12:8] = open_result_job;
          read_data[31]   = open_valid;
        end
        ADDR_DONE[5:2]: begin
          read_data = job_done;
        end
        ADDR_IRQ_ENABLE[5:2]: begin
          read_data = irq_enable;
        end
        ADDR_ERROR[5:2]: begin
          read_data = job_error;
        end
        ADDR_DROPPED[5:2]: begin
          read_data = dropped;
        end
        ADDR_BIST_CONTROL[5:2], ADDR_JOB_OPEN[5:2]: begin
          read_data = 32'd0;
        end
        default: begin
          read_mapped = 1'b0;
        end
      endcase
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      ar_full   <= 1'b0;
      rvalid    <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else if (axi_arvalid & axi_arready) begin
      ar_full <= 1'b1;
    end else if (ar_full & ~rvalid) begin
      rvalid    <= 1'b1;
      axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_rvalid & axi_rready) begin
      rvalid  <= 1'b0;
      ar_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (axi_arvalid & axi_arready) begin
      ar_address <= axi_araddr[11:2];
    end
    if (ar_full & ~rvalid) begin
      axi_rdata <= read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(job_done & irq_enable);
    end
  end

  // Gated like the AXI outputs, because clk_reg is stopped during a joint
  // reset and the flop's own reset acts only once the clock restarts.
  assign irq = irq_level & ~reg_reset;

endmodule
