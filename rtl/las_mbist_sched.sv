module las_mbist_sched (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_select,
  input  logic        mbist_run,
  input  logic        mbist_all,

  output logic        bist_select,
  output logic [3:0]  part_bist_start,
  input  logic [3:0]  part_bist_done,
  input  logic [31:0] part_bist_fail,
  output logic        top_bist_start,
  input  logic        top_bist_done,
  input  logic [1:0]  top_bist_fail,

  output logic [35:0] mbist_status
);

  typedef enum logic [2:0] {
    IDLE,
    GUARD,
    FIRST_START,
    FIRST_WAIT,
    SECOND_START,
    SECOND_WAIT
  } sched_state_t;

  sched_state_t state;
  logic         run_level;
  logic         run_previous;
  logic         all_level;
  logic         all_at_once;
  logic [5:0]   wait_count;
  logic         running;
  logic         done;
  logic         first_done;
  logic         second_done;

  // control from the test access port
  las_sync #(.WIDTH(3)) u_control_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in({mbist_all, mbist_run, mbist_select}),
    .data_out({all_level, run_level, bist_select})
  );

  // The three bits cross one by one, so a single update of the control register may
  // reach the core over two edges. A run starts on the first edge that sees select
  // and run both set, whichever came first, and its schedule is taken after the
  // guard, when all-at-once has long arrived.
  always_ff @(posedge clk) begin
    if (!rst_n)
      run_previous <= 1'b0;
    else
      run_previous <= bist_select && run_level;
  end

  // groups
  assign first_done = all_at_once ? (&part_bist_done && top_bist_done) : &part_bist_done[1:0];
  assign second_done = &part_bist_done[3:2] && top_bist_done;

  // The guard clears done and lets the test access port see it low before the fail
  // bits are cleared by the engines' start. The engines' done levels stay high from
  // the previous run for a cycle or two after a start, so each wait begins late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      done <= 1'b0;
      all_at_once <= 1'b0;
      wait_count <= '0;
      part_bist_start <= '0;
      top_bist_start <= 1'b0;
    end else begin
      part_bist_start <= '0;
      top_bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_select && run_level && !run_previous) begin
            running <= 1'b1;
            done <= 1'b0;
            wait_count <= '0;
            state <= GUARD;
          end
        end
        GUARD: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == 6'd63) begin
            all_at_once <= all_level;
            state <= FIRST_START;
          end
        end
        FIRST_START: begin
          part_bist_start <= all_at_once ? 4'b1111 : 4'b0011;
          top_bist_start <= all_at_once;
          wait_count <= '0;
          state <= FIRST_WAIT;
        end
        FIRST_WAIT: begin
          if (wait_count != 6'd7) begin
            wait_count <= wait_count + 6'd1;
          end else if (first_done && all_at_once) begin
            running <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end else if (first_done) begin
            state <= SECOND_START;
          end
        end
        SECOND_START: begin
          part_bist_start <= 4'b1100;
          top_bist_start <= 1'b1;
          wait_count <= '0;
          state <= SECOND_WAIT;
        end
        default: begin
          if (wait_count != 6'd7) begin
            wait_count <= wait_count + 6'd1;
          end else if (second_done) begin
            running <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign mbist_status = {running, done, top_bist_fail[1], top_bist_fail[0], part_bist_fail};

endmodule
