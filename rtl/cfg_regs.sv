// AXI4-Lite register file on the register clock, with counters and interrupt sources in the core domain.
module cfg_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // AXI4-LITE
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  // CORE EVENTS
  input  logic        ev_framing,
  input  logic        ev_field,
  input  logic        ev_length,
  input  logic        ev_retx,
  input  logic        ev_mbist_done,
  input  logic        ev_job_done,
  input  logic        core_busy,
  input  logic [4:0]  unit_active,    // lanes, rm1, rm2, bitcol, egress

  // MBIST
  output logic        mbist_reg_request,
  output logic [15:0] mbist_reg_mask,
  input  logic        mbist_pending,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [15:0] mbist_fail_flags
);

  localparam int MACROS = 10 + LANES;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_ERR_FRAMING = 10'h005;
  localparam logic [9:0] WORD_ERR_FIELD = 10'h006;
  localparam logic [9:0] WORD_ERR_LENGTH = 10'h007;
  localparam logic [9:0] WORD_ERR_RETX = 10'h008;
  localparam logic [9:0] WORD_JOB_COUNT = 10'h009;
  localparam logic [9:0] WORD_MBIST_CTRL = 10'h00C;
  localparam logic [9:0] WORD_MBIST_STATUS = 10'h00D;

  // COMMAND BITS
  localparam int CLEAR_FRAMING = 0;
  localparam int CLEAR_FIELD = 1;
  localparam int CLEAR_LENGTH = 2;
  localparam int CLEAR_RETX = 3;
  localparam int MBIST_START = 4;

  // core domain
  logic [4:0]        command_seen;
  logic [4:0]        command_pulse;
  logic [15:0]       err_framing;
  logic [15:0]       err_field;
  logic [15:0]       err_length;
  logic [15:0]       err_retx;
  logic [15:0]       job_count;
  logic [5:0]        event_now;
  logic [5:0]        event_first;
  logic [5:0]        event_second;
  logic [5:0]        event_stretched;
  logic              busy;
  logic [4:0]        active;

  // register domain
  logic              core_reset_done;
  logic              core_ready;
  logic [4:0]        command;
  logic [MACROS-1:0] mbist_mask;
  logic [5:0]        irq_status;
  logic [5:0]        irq_enable;

  logic              write_ready;
  logic              write_accept;
  logic [9:0]        write_word;
  logic              write_mapped;
  logic [2:0]        write_stage;
  logic              write_error;
  logic              read_ready;
  logic              read_accept;
  logic [9:0]        read_word;
  logic [2:0]        read_stage;
  logic              read_error;
  logic [31:0]       read_value;
  logic              read_mapped;

  // CORE RESET SEEN ON THE REGISTER CLOCK
  // The first cell follows the core reset at once and releases it on the register clock. The
  // second cell synchronizes its assertion, because only registers may drive the ready signals:
  // a ready that fell in mid-cycle could be taken by the master and missed here.
  sync_cell u_core_reset_catch (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_reset_done)
  );

  sync_cell u_core_ready_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_reset_done),
    .q     (core_ready)
  );

  // WRITE CHANNEL
  // Address and data are taken together, and the registers change at the handshake.
  assign cfg_awready = write_ready;
  assign cfg_wready = write_ready;
  assign write_accept = cfg_awvalid & cfg_wvalid & cfg_awready;
  assign write_word = cfg_awaddr[11:2];

  always_comb begin
    case (write_word)
      WORD_ID,
      WORD_CONFIG,
      WORD_STATUS,
      WORD_IRQ_STATUS,
      WORD_IRQ_ENABLE,
      WORD_ERR_FRAMING,
      WORD_ERR_FIELD,
      WORD_ERR_LENGTH,
      WORD_ERR_RETX,
      WORD_JOB_COUNT,
      WORD_MBIST_CTRL,
      WORD_MBIST_STATUS: write_mapped = 1'b1;
      default:           write_mapped = 1'b0;
    endcase
  end

  // A response is held back three cycles, so that a core reset that began before the
  // handshake has reached core_ready by then and turns the response into SLVERR.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      write_stage <= '0;
      write_error <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= OKAY;
    end else begin
      write_ready <= core_ready & cfg_awvalid & cfg_wvalid & ~write_ready & ~(|write_stage) & ~cfg_bvalid;
      write_stage <= {write_stage[1:0], write_accept};
      if (write_accept) begin
        write_error <= ~write_mapped;
      end else if (!core_ready) begin
        write_error <= 1'b1;
      end
      if (write_stage[2]) begin
        cfg_bvalid <= 1'b1;
        cfg_bresp <= (write_error | ~core_ready) ? SLVERR : OKAY;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  // The read data are taken one cycle after the handshake, after a write of the same cycle.
  assign cfg_arready = read_ready;
  assign read_accept = cfg_arvalid & cfg_arready;

  always_comb begin
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID:           read_value = 32'h48534543;
      WORD_CONFIG:       read_value = {16'd0, 8'(MACROS), 8'(LANES)};
      WORD_STATUS:       read_value = {19'd0, active, 5'd0, mbist_running, mbist_pending, busy};
      WORD_IRQ_STATUS:   read_value = {26'd0, irq_status};
      WORD_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
      WORD_ERR_FRAMING:  read_value = {16'd0, err_framing};
      WORD_ERR_FIELD:    read_value = {16'd0, err_field};
      WORD_ERR_LENGTH:   read_value = {16'd0, err_length};
      WORD_ERR_RETX:     read_value = {16'd0, err_retx};
      WORD_JOB_COUNT:    read_value = {16'd0, job_count};
      WORD_MBIST_CTRL:   read_value = {16'(mbist_mask), 16'd0};
      WORD_MBIST_STATUS: read_value = {mbist_fail_flags, 13'd0, mbist_pending | mbist_running, mbist_fail, mbist_done};
      default: begin
        read_value = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      read_ready <= 1'b0;
      read_word <= '0;
      read_stage <= '0;
      read_error <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= OKAY;
      cfg_rdata <= '0;
    end else begin
      read_ready <= core_ready & cfg_arvalid & ~read_ready & ~(|read_stage) & ~cfg_rvalid;
      read_stage <= {read_stage[1:0], read_accept};
      if (read_accept) begin
        read_word <= cfg_araddr[11:2];
        read_error <= 1'b0;
      end else if (!core_ready) begin
        read_error <= 1'b1;
      end
      if (read_stage[0]) begin
        cfg_rdata <= read_value;
        if (!read_mapped) begin
          read_error <= 1'b1;
        end
      end
      if (read_stage[2]) begin
        cfg_rvalid <= 1'b1;
        if (read_error || !core_ready) begin
          cfg_rresp <= SLVERR;
          cfg_rdata <= '0;
        end else begin
          cfg_rresp <= OKAY;
        end
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

  // INTERRUPTS
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      cfg_irq <= 1'b0;
    end else begin
      if (write_accept && write_word == WORD_IRQ_STATUS && cfg_wstrb[0]) begin
        irq_status <= (irq_status & ~cfg_wdata[5:0]) | event_stretched;
      end else begin
        irq_status <= irq_status | event_stretched;
      end
      if (write_accept && write_word == WORD_IRQ_ENABLE && cfg_wstrb[0]) begin
        irq_enable <= cfg_wdata[5:0];
      end
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  // COMMANDS TO THE CORE
  // These cross to the core clock, so they take the register reset synchronously.
  // A command lasts one register cycle, two core cycles.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      command <= '0;
      mbist_mask <= '0;
    end else begin
      command <= '0;
      if (write_accept) begin
        command[CLEAR_FRAMING] <= (write_word == WORD_ERR_FRAMING) & (|cfg_wstrb[1:0]);
        command[CLEAR_FIELD] <= (write_word == WORD_ERR_FIELD) & (|cfg_wstrb[1:0]);
        command[CLEAR_LENGTH] <= (write_word == WORD_ERR_LENGTH) & (|cfg_wstrb[1:0]);
        command[CLEAR_RETX] <= (write_word == WORD_ERR_RETX) & (|cfg_wstrb[1:0]);
        command[MBIST_START] <= (write_word == WORD_MBIST_CTRL) & cfg_wstrb[0] & cfg_wdata[0];
        if (write_word == WORD_MBIST_CTRL) begin
          for (int i = 0; i < MACROS; i++) begin
            if (cfg_wstrb[2 + i / 8]) begin
              mbist_mask[i] <= cfg_wdata[16 + i];
            end
          end
        end
      end
    end
  end

  // COMMAND EDGES IN THE CORE DOMAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= '0;
    end else begin
      command_seen <= command;
    end
  end

  assign command_pulse = command & ~command_seen;
  assign mbist_reg_request = command_pulse[MBIST_START];
  assign mbist_reg_mask = 16'(mbist_mask);

  // COUNTERS
  // Counters and stretched events cross to the register clock, so they take the core reset
  // synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_framing <= '0;
      err_field <= '0;
      err_length <= '0;
      err_retx <= '0;
      job_count <= '0;
    end else begin
      if (command_pulse[CLEAR_FRAMING]) begin
        err_framing <= '0;
      end else if (ev_framing && err_framing != 16'hFFFF) begin
        err_framing <= err_framing + 16'd1;
      end
      if (command_pulse[CLEAR_FIELD]) begin
        err_field <= '0;
      end else if (ev_field && err_field != 16'hFFFF) begin
        err_field <= err_field + 16'd1;
      end
      if (command_pulse[CLEAR_LENGTH]) begin
        err_length <= '0;
      end else if (ev_length && err_length != 16'hFFFF) begin
        err_length <= err_length + 16'd1;
      end
      if (command_pulse[CLEAR_RETX]) begin
        err_retx <= '0;
      end else if (ev_retx && err_retx != 16'hFFFF) begin
        err_retx <= err_retx + 16'd1;
      end
      if (ev_job_done) begin
        job_count <= job_count + 16'd1;
      end
    end
  end

  // INTERRUPT SOURCES
  // Each one-cycle event is held for two core cycles, so exactly one register edge sees it.
  assign event_now = {ev_job_done, ev_mbist_done, ev_retx, ev_length, ev_field, ev_framing};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_first <= '0;
      event_second <= '0;
      busy <= 1'b0;
      active <= '0;
    end else begin
      event_first <= event_now;
      event_second <= event_first;
      busy <= core_busy;
      active <= unit_active;
    end
  end

  assign event_stretched = event_first | event_second;

endmodule
