// March C- memory BIST over the HARQ, interleaver and lane buffer macros, one macro at a time.
module mbist #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // REQUESTS
  input  logic                  mbist_reg_request,
  input  logic [15:0]           mbist_reg_mask,
  input  logic                  mbist_tap_request,
  input  logic [15:0]           mbist_tap_mask,

  // DATA PATH
  output logic                  mbist_hold,
  input  logic                  ingress_idle,
  input  logic                  pipe_idle,
  output logic                  mbist_running,
  output logic                  mbist_clear_flags,
  output logic                  ev_mbist_done,

  // STATUS
  output logic                  mbist_pending,
  output logic                  mbist_done,
  output logic                  mbist_fail,
  output logic [15:0]           mbist_fail_flags,

  // HARQ MACROS
  output logic [7:0]            harq_bist_en,
  output logic [7:0]            harq_bist_men,
  output logic                  harq_bist_wen,
  output logic                  harq_bist_ren,
  output logic [10:0]           harq_bist_addr,
  output logic [63:0]           harq_bist_din,
  output logic [63:0]           harq_bist_bm,
  input  logic [8*64-1:0]       harq_bist_dout,

  // INTERLEAVER MACROS
  output logic [1:0]            il_bist_en,
  output logic [1:0]            il_bist_men,
  output logic                  il_bist_wen,
  output logic                  il_bist_ren,
  output logic [8:0]            il_bist_addr,
  output logic [63:0]           il_bist_din,
  output logic [63:0]           il_bist_bm,
  input  logic [2*64-1:0]       il_bist_dout,

  // LANE MACROS
  output logic [LANES-1:0]      lane_bist_en,
  output logic [LANES-1:0]      lane_bist_a_men,
  output logic [LANES-1:0]      lane_bist_b_men,
  output logic                  lane_bist_wen,
  output logic                  lane_bist_ren,
  output logic [8:0]            lane_bist_addr,
  output logic [31:0]           lane_bist_din,
  output logic [31:0]           lane_bist_bm,
  input  logic [LANES*32-1:0]   lane_bist_a_dout,
  input  logic [LANES*32-1:0]   lane_bist_b_dout
);

  localparam int MACROS = 10 + LANES;
  localparam int FIRST_LANE = 10;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    SELECT,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    FINISH
  } state_t;

  state_t state;

  logic [MACROS-1:0] remaining;          // macros still to test
  logic [MACROS-1:0] selected;           // one-hot, macro under test
  logic [MACROS-1:0] lowest;
  logic [MACROS-1:0] fail_flags;
  logic [1:0]        wait_count;
  logic              selected_harq;
  logic              selected_lane;
  logic              enable;
  logic              reset_delay;

  logic [2:0]        element;
  logic              second;
  logic [10:0]       address;
  logic [10:0]       address_out;
  logic [10:0]       top_address;
  logic              address_end;
  logic              last_op;
  logic              element_down;
  logic              read_expect;

  logic              access;
  logic              write;
  logic              read;
  logic              read_port_b;
  logic              data;

  logic [2:0]        check;              // read issued 1, 2 and 3 cycles ago
  logic [1:0]        check_b;
  logic [2:0]        expect_one;
  logic [63:0]       read_word;
  logic [63:0]       captured;
  logic              captured_wide;
  logic [63:0]       compare_mask;
  logic              mismatch;

  logic              accept;
  logic [15:0]       accept_mask;

  // REQUESTS
  // The TAP wins a tie, and a request is ignored unless the engine is idle.
  assign accept = (state == IDLE) & (mbist_tap_request | mbist_reg_request);
  assign accept_mask = mbist_tap_request ? mbist_tap_mask : mbist_reg_mask;

  // MACRO ORDER
  assign lowest = remaining & (~remaining + 1'b1);

  // MARCH C- SEQUENCE
  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0). Element 5
  // idles after each read, so reads never come in consecutive cycles.
  assign top_address = selected_harq ? 11'd2047 : 11'd511;
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign address_end = element_down ? (address == 11'd0) : (address == top_address);
  assign last_op = (element == 3'd0) | second;
  assign read_expect = (element == 3'd2) | (element == 3'd4);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
      wait_count <= '0;
      selected_harq <= 1'b0;
      selected_lane <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      address_out <= '0;
      access <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      read_port_b <= 1'b0;
      data <= 1'b0;
      mbist_hold <= 1'b0;
      mbist_clear_flags <= 1'b0;
      ev_mbist_done <= 1'b0;
    end else begin
      mbist_clear_flags <= 1'b0;
      ev_mbist_done <= 1'b0;
      access <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      read_port_b <= 1'b0;

      case (state)
        IDLE: begin
          // An empty mask is granted like any other run, because its end clears the written
          // flags that packets accepted before the request are still checked against.
          if (accept) begin
            remaining <= accept_mask[MACROS-1:0];
            state <= PENDING;
            mbist_hold <= 1'b1;
          end
        end

        PENDING: begin
          if (ingress_idle & pipe_idle) begin
            state <= SELECT;
          end
        end

        SELECT: begin
          if (remaining == '0) begin
            state <= FINISH;
          end else begin
            remaining <= remaining & ~lowest;
            selected_lane <= |lowest[MACROS-1:FIRST_LANE];
            selected_harq <= |lowest[7:0];
            element <= '0;
            second <= 1'b0;
            address <= '0;
            wait_count <= 2'd2;
            state <= ENABLE;
          end
        end

        ENABLE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd1) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          access <= (element == 3'd0) | ~second | (element != 3'd5);
          write <= (element == 3'd0) | (second & (element != 3'd5));
          read <= (element != 3'd0) & ~second;
          read_port_b <= (element == 3'd5) & ~second & selected_lane;
          address_out <= address;
          if (element == 3'd0) begin
            data <= 1'b0;
          end else if (second) begin
            data <= (element == 3'd1) | (element == 3'd3);
          end else begin
            data <= read_expect;
          end
          if (last_op) begin
            second <= 1'b0;
            if (address_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? top_address : 11'd0;
              if (element == 3'd5) begin
                wait_count <= 2'd3;
                state <= DRAIN;
              end
            end else if (element_down) begin
              address <= address - 11'd1;
            end else begin
              address <= address + 11'd1;
            end
          end else begin
            second <= 1'b1;
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd1) begin
            wait_count <= 2'd2;
            state <= DISABLE;
          end
        end

        DISABLE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd1) begin
            state <= SELECT;
          end
        end

        FINISH: begin
          mbist_hold <= 1'b0;
          mbist_clear_flags <= 1'b1;
          ev_mbist_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BIST ENABLES
  // A core reset drops the memory enables at once but the BIST enables only at the second
  // clock edge, so the macros see one clean edge with the enables low before BIST_EN falls.
  always_ff @(posedge clk) begin
    reset_delay <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_delay) begin
      enable <= 1'b0;
      selected <= '0;
    end else begin
      if (state == SELECT && remaining != '0) begin
        selected <= lowest;
      end
      if (state == ENABLE && wait_count == 2'd2) begin
        enable <= 1'b1;
      end
      if (state == DISABLE && wait_count == 2'd2) begin
        enable <= 1'b0;
      end
    end
  end

  // STATUS
  // Status crosses to the register clock, so it takes the core reset synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_pending <= 1'b0;
      mbist_running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      fail_flags <= '0;
    end else begin
      if (accept) begin
        mbist_pending <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
        fail_flags <= '0;
      end
      if (state == PENDING && ingress_idle && pipe_idle) begin
        mbist_pending <= 1'b0;
        mbist_running <= 1'b1;
      end
      if (check[2] && mismatch) begin
        fail_flags <= fail_flags | selected;
      end
      if (state == FINISH) begin
        mbist_running <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= |fail_flags;
      end
    end
  end

  assign mbist_fail_flags = 16'(fail_flags);

  // READ CHECK
  // The macro output is captured two cycles after the read is sampled; the next read
  // comes two cycles later, so the path from the macro output is a two-cycle path.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < 8; i++) begin
      read_word = read_word | ({64{selected[i]}} & harq_bist_dout[64*i +: 64]);
    end
    for (int i = 0; i < 2; i++) begin
      read_word = read_word | ({64{selected[8+i]}} & il_bist_dout[64*i +: 64]);
    end
    for (int i = 0; i < LANES; i++) begin
      read_word = read_word | ({64{selected[FIRST_LANE+i]}} & {lane_bist_b_dout[32*i +: 32], lane_bist_a_dout[32*i +: 32]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      check_b <= '0;
      expect_one <= '0;
      captured_wide <= 1'b0;
    end else begin
      check <= {check[1:0], read};
      check_b <= {check_b[0], read_port_b};
      expect_one <= {expect_one[1:0], data};
      captured_wide <= ~selected_lane | check_b[1];
    end
  end

  always_ff @(posedge clk) begin
    if (check[1]) begin
      captured <= read_word;
    end
  end

  assign compare_mask = {{32{captured_wide}}, {32{1'b1}}};
  assign mismatch = |((captured ^ {64{expect_one[2]}}) & compare_mask);

  // MACRO BUSES
  assign harq_bist_en = {8{enable}} & selected[7:0];
  assign harq_bist_men = {8{access}} & selected[7:0];
  assign harq_bist_wen = write;
  assign harq_bist_ren = read;
  assign harq_bist_addr = address_out;
  assign harq_bist_din = {64{data}};
  assign harq_bist_bm = '1;

  assign il_bist_en = {2{enable}} & selected[9:8];
  assign il_bist_men = {2{access}} & selected[9:8];
  assign il_bist_wen = write;
  assign il_bist_ren = read;
  assign il_bist_addr = address_out[8:0];
  assign il_bist_din = {64{data}};
  assign il_bist_bm = '1;

  assign lane_bist_en = {LANES{enable}} & selected[MACROS-1:FIRST_LANE];
  assign lane_bist_a_men = {LANES{access}} & selected[MACROS-1:FIRST_LANE];
  assign lane_bist_b_men = {LANES{read_port_b}} & selected[MACROS-1:FIRST_LANE];
  assign lane_bist_wen = write;
  assign lane_bist_ren = read;
  assign lane_bist_addr = address_out[8:0];
  assign lane_bist_din = {32{data}};
  assign lane_bist_bm = '1;

  // BIST READ SPACING
  // Backs the two-cycle path from the macro outputs to the capture register.
  read_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    read |=> !read
  );

  no_write_through : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read && write)
  );

endmodule
