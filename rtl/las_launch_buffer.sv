module las_launch_buffer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [5:0] in_handle,
  input  logic [5:0] in_tag,

  output logic       out_valid,
  input  logic       out_ready,
  output logic [5:0] out_handle,
  output logic [5:0] out_tag
);

  // Two entries at the east end, so that rd_launch_ready reaches only this
  // buffer and the scoreboard sees a ready that comes from a register.
  logic        head_valid;
  logic        tail_valid;
  logic [11:0] head;
  logic [11:0] tail;
  logic        push;
  logic        pop;

  assign in_ready = !tail_valid;
  assign push = in_valid && !tail_valid;
  assign pop = head_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid || push;
      tail_valid <= 1'b0;
    end else if (head_valid) begin
      tail_valid <= tail_valid || push;
    end else begin
      head_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      head <= tail;
    end else if (push && (pop || !head_valid)) begin
      head <= {in_handle, in_tag};
    end
    if (push && head_valid && !pop) begin
      tail <= {in_handle, in_tag};
    end
  end

  // after shift mode the entries hold scan fill until the reset acts
  assign out_valid = head_valid && rst_n;
  assign out_handle = head[11:6];
  assign out_tag = head[5:0];

endmodule
