// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST instructions.
module tap (
  input  logic        tap_clk,
  input  logic        tap_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        mbist_tap_request,
  output logic [15:0] mbist_tap_mask,
  input  logic        mbist_pending,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [15:0] mbist_fail_flags
);

  localparam logic [31:0] IDCODE_VALUE = 32'h04853001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;

  // handshake, TAP side
  logic        request_pending;
  logic        request_carried;
  logic        handshake_request;
  logic        handshake_ack_tck;
  logic [18:0] status_mirror;

  // handshake, core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_REQUEST,
    CORE_CAPTURE,
    CORE_ACKED
  } core_phase_t;

  core_phase_t core_phase;
  logic        handshake_request_core;
  logic        handshake_ack;
  logic        fresh;
  logic [19:0] status_hold;              // stale flag and MBIST_STATUS

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IR_IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register; tdi enters at the selected length.
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: data_shift <= {13'd0, status_mirror[18] | request_pending, status_mirror[17:0]};
        default:         data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift <= {tdi, data_shift[31:1]};
        IR_MBIST_CTRL:   data_shift <= {15'd0, tdi, data_shift[16:1]};
        IR_MBIST_STATUS: data_shift <= {13'd0, tdi, data_shift[18:1]};
        default:         data_shift <= {31'd0, tdi};
      endcase
    end
  end

  always_ff @(negedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= data_shift[0];
    end
  end

  // MBIST REQUEST, TAP SIDE
  // A request waits here until a handshake carries it to the core. The handshake runs
  // continuously and brings back the MBIST status each time.
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      request_pending <= 1'b0;
      handshake_request <= 1'b0;
      status_mirror <= '0;
    end else begin
      if (state == UPDATE_DR && instruction == IR_MBIST_CTRL && data_shift[16] && !request_pending) begin
        request_pending <= 1'b1;
      end
      if (!handshake_request && !handshake_ack_tck) begin
        handshake_request <= 1'b1;
      end
      if (handshake_request && handshake_ack_tck) begin
        handshake_request <= 1'b0;
        status_mirror <= status_hold[18:0];
        // The first handshake after a core reset drops a request made during the reset.
        if (request_carried || status_hold[19]) begin
          request_pending <= 1'b0;
        end
      end
    end
  end

  // The core samples these for two cycles after trst_n has cleared the handshake request, so a
  // TAP reset leaves them alone. They mean nothing without the request, which the reset drops.
  always_ff @(posedge tap_clk) begin
    if (state == UPDATE_DR && instruction == IR_MBIST_CTRL && data_shift[16] && !request_pending) begin
      mbist_tap_mask <= data_shift[15:0];
    end
    if (!handshake_request && !handshake_ack_tck) begin
      request_carried <= request_pending;
    end
    if (handshake_request && handshake_ack_tck && (request_carried || status_hold[19])) begin
      request_carried <= 1'b0;
    end
  end

  sync_cell u_ack_sync (
    .clk   (tap_clk),
    .rst_n (tap_rst_n),
    .d     (handshake_ack),
    .q     (handshake_ack_tck)
  );

  // MBIST REQUEST, CORE SIDE
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (handshake_request),
    .q     (handshake_request_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_phase <= CORE_IDLE;
      handshake_ack <= 1'b0;
      fresh <= 1'b0;
      mbist_tap_request <= 1'b0;
    end else begin
      mbist_tap_request <= 1'b0;
      case (core_phase)
        CORE_IDLE: begin
          if (handshake_request_core) begin
            mbist_tap_request <= request_carried & fresh;
            core_phase <= CORE_REQUEST;
          end
        end
        CORE_REQUEST: begin
          core_phase <= CORE_CAPTURE;
        end
        CORE_CAPTURE: begin
          handshake_ack <= 1'b1;
          core_phase <= CORE_ACKED;
        end
        default: begin
          if (!handshake_request_core) begin
            handshake_ack <= 1'b0;
            fresh <= 1'b1;
            core_phase <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Loaded with the status one cycle after a request, so that it shows the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_hold <= '0;
    end else if (core_phase == CORE_CAPTURE) begin
      status_hold <= {~fresh, mbist_pending | mbist_running, mbist_done, mbist_fail, mbist_fail_flags};
    end
  end

endmodule
