// Slice candidate FIFO and link

module flurries_slice_candidates #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        group_issue,
  input  logic        group_parity,

  input  logic        filter_valid,
  input  logic        filter_pass,
  input  logic [38:0] filter_entry,

  input  logic        cand_credit,
  output logic        cand_valid,
  output logic [39:0] cand_data,

  output logic [1:0]  status_pending,
  output logic        room
);

  localparam int DEPTH = 32;
  localparam int CREDITS = 4;

  // FIFO storage
  logic [38:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  fill_level;
  logic [2:0]  credits;
  logic        push;
  logic        pop;
  logic [38:0] head;
  logic        head_parity;

  assign push = filter_valid && filter_pass;
  assign pop = fill_level != 6'd0 && credits != 3'd0;
  assign head = entry[read_pointer];
  assign head_parity = head[12];

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry[write_pointer] <= filter_entry;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      fill_level <= 6'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      fill_level <= fill_level + 6'(push) - 6'(pop);
    end
  end

  // Send one word a credit
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
      cand_valid <= 1'b0;
      cand_data <= 40'd0;
    end else begin
      credits <= credits + 3'(cand_credit) - 3'(pop);
      cand_valid <= pop;
      if (pop) begin
        cand_data <= {1'b0, head};
      end
    end
  end

  // Reserve FIFO entries for every code in flight. A code takes LANES
  // entries when its first chunk is read and gives each back when its lane
  // is rejected or its candidate leaves the FIFO, so the FIFO never
  // overflows and the counts tell which parities are still in the slice.
  logic [1:0][5:0] outstanding;
  logic [1:0][5:0] outstanding_next;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      outstanding_next[parity] = outstanding[parity];
      if (group_issue && group_parity == 1'(parity)) begin
        outstanding_next[parity] = outstanding_next[parity] + 6'(LANES);
      end
      if (filter_valid && !filter_pass && filter_entry[12] == 1'(parity)) begin
        outstanding_next[parity] = outstanding_next[parity] - 6'd1;
      end
      if (pop && head_parity == 1'(parity)) begin
        outstanding_next[parity] = outstanding_next[parity] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      outstanding <= '0;
      status_pending <= 2'b00;
    end else begin
      outstanding <= outstanding_next;
      for (int parity = 0; parity < 2; parity++) begin
        status_pending[parity] <= outstanding_next[parity] != 6'd0 || (pop && head_parity == 1'(parity));
      end
    end
  end

  assign room = 7'(outstanding[0]) + 7'(outstanding[1]) + 7'(LANES) <= 7'(DEPTH);

  // Checks
  // Arm the checks at the first reset. Every register starts at an arbitrary value, and the
  // slice can see its first clock edges before the reset reaches it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_n && checks_armed) begin
      assert (!push || fill_level != 6'(DEPTH));
      assert (credits <= 3'(CREDITS));
      assert (7'(outstanding[0]) + 7'(outstanding[1]) <= 7'(DEPTH));
    end
  end

endmodule
