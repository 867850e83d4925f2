module hit_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [111:0] hit_data,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [100:0] beat,
  input  logic         beat_take,
  output logic         busy
);

  localparam int KEPT_BITS = 102;
  localparam int ENTRIES = 3;

  logic [KEPT_BITS-1:0] entry [ENTRIES];
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] write_position;
  logic [1:0] read_position;
  logic [1:0] read_after;
  logic [ENTRIES-1:0] read_select;
  logic [KEPT_BITS-1:0] head;
  logic [KEPT_BITS-1:0] behind;
  logic accept;
  logic head_end;
  logic head_write;
  logic after_write;
  logic [ENTRIES-1:0] number_changes;
  logic next_differs;

  function automatic logic [1:0] following(input logic [1:0] position);
    following = position == 2'(ENTRIES - 1) ? 2'd0 : position + 2'd1;
  endfunction

  assign accept = hit_valid & hit_ready;

  // head beat leaves once its end is known
  assign read_after = following(read_position);
  assign behind = entry[read_after];
  assign next_differs = number_changes[read_position];
  assign beat_valid = (count != 2'd0) & (head_end | (count >= 2'd2));
  assign beat_last = head_end | next_differs;
  assign beat = head[100:0];

  // the head is selected by a one-hot copy of the read position, so that no decoder sits
  // on the path into the dispatcher's write bus registers
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | (entry[i] & {KEPT_BITS{read_select[i]}});
    end
  end

  assign count_next = count + {1'b0, accept} - {1'b0, beat_take};

  // a change of candidate number between each entry and the one after it, compared on the
  // stored entries so that the read position selects one bit and not two numbers
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      number_changes[i] = entry[following(2'(i))][95:80] != entry[i][95:80];
    end
  end

  // end flag of the head entry, kept as a flop for the short beat_valid path
  assign head_write = hit_ready && write_position == read_position;
  assign after_write = hit_ready && write_position == read_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      hit_ready <= 1'b0;
      head_end <= 1'b0;
      write_position <= 2'd0;
      read_position <= 2'd0;
      read_select <= ENTRIES'(1);
    end else begin
      count <= count_next;
      hit_ready <= count_next != 2'd3;
      if (accept) begin
        write_position <= following(write_position);
      end
      if (beat_take) begin
        read_position <= read_after;
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
        head_end <= after_write ? hit_data[101] : behind[101];
      end else if (head_write) begin
        head_end <= hit_data[101];
      end
    end
  end

  // ring of three entries
  // The free entry captures the port whenever hit_ready is high and counts only with
  // hit_valid, which keeps the late hit_valid input off the 102-bit load enables. The
  // entries never shift, so beat_take stays off them as well.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (hit_ready && write_position == 2'(i)) begin
        entry[i] <= hit_data[KEPT_BITS-1:0];
      end
    end
  end

  assign busy = (count != 2'd0) | ~hit_ready;

endmodule
