module engine_responder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] fit_delay,
  input  logic        wr_valid,
  input  logic        wr_last,
  input  logic [7:0]  wr_tag,
  input  logic [84:0] wr_hit,
  output logic        fit_valid,
  output logic [7:0]  fit_tag,
  output logic [95:0] fit_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;
  localparam logic [1:0] SEND = 2'd3;

  logic engine_rst_n;
  logic clk_ingress;
  logic clk_fit;
  logic ingress_wake;
  logic fit_wake;
  logic store_write;
  logic [7:0] store_addr;
  logic [84:0] store_hit;
  logic [84:0] read_hit;
  logic cand_valid;
  logic cand_overflow;
  logic cand_take;
  logic [3:0] cand_slot;
  logic [4:0] cand_count;
  logic [7:0] cand_tag;
  logic read_en;
  logic [4:0] read_index;
  logic [7:0] read_base;
  logic [1:0] state;
  logic [4:0] count;
  logic overflow;
  logic [7:0] tag;
  logic read_delay1;
  logic read_delay2;
  logic [84:0] fold;
  logic [15:0] hold_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_rst_n <= 1'b0;
    end else begin
      engine_rst_n <= 1'b1;
    end
  end

  clock_gate u_ingress_gate (
    .clk(clk),
    .enable(ingress_wake),
    .test_enable(test_mode),
    .gated_clk(clk_ingress)
  );

  clock_gate u_fit_gate (
    .clk(clk),
    .enable(fit_wake),
    .test_enable(test_mode),
    .gated_clk(clk_fit)
  );

  engine_ingress u_ingress (
    .clk(clk),
    .clk_ingress(clk_ingress),
    .clk_fit(clk_fit),
    .rst_n(engine_rst_n),
    .wr_valid(wr_valid),
    .wr_last(wr_last),
    .wr_tag(wr_tag),
    .wr_hit(wr_hit),
    .ingress_wake(ingress_wake),
    .store_write(store_write),
    .store_addr(store_addr),
    .store_hit(store_hit),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_count(cand_count),
    .cand_overflow(cand_overflow),
    .cand_tag(cand_tag),
    .cand_take(cand_take)
  );

  hit_store u_store (
    .clk_ingress(clk_ingress),
    .store_write(store_write),
    .store_addr(store_addr),
    .store_hit(store_hit),
    .clk_fit(clk_fit),
    .read_en(read_en),
    .read_base(read_base),
    .read_index(read_index),
    .read_hit(read_hit)
  );

  // slot * 24, the slot's first address in the hit store
  assign read_base = {cand_slot, 4'd0} + {1'b0, cand_slot, 3'd0};

  // the queue head is popped only after its last read, so its slot stays selected for reading
  assign fit_wake = cand_valid | (state != IDLE) | fit_valid;
  assign read_en = (state == READ) & (read_index != count);
  assign cand_take = (state == HOLD) & (hold_cycles == 16'd0);

  always_ff @(posedge clk_fit or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      state <= IDLE;
      fit_valid <= 1'b0;
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
      read_index <= '0;
      count <= '0;
      overflow <= 1'b0;
      tag <= '0;
      fold <= '0;
      hold_cycles <= '0;
    end else begin
      fit_valid <= 1'b0;
      read_delay1 <= read_en;
      read_delay2 <= read_delay1;
      if (read_delay2) begin
        fold <= fold ^ read_hit;
      end
      case (state)
        IDLE: begin
          if (cand_valid) begin
            state <= READ;
            count <= cand_count;
            overflow <= cand_overflow;
            tag <= cand_tag;
            read_index <= '0;
            fold <= '0;
            hold_cycles <= 16'd2 + fit_delay;
          end
        end
        READ: begin
          if (read_en) begin
            read_index <= read_index + 1'b1;
          end else begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (hold_cycles == 16'd0) begin
            state <= SEND;
          end else begin
            hold_cycles <= hold_cycles - 1'b1;
          end
        end
        SEND: begin
          fit_valid <= 1'b1;
          fit_tag <= tag;
          // the fit folds the kept hits, so every result can be told apart
          fit_data <= {count, overflow, fold[84:80], tag[4:0], fold[79:0]};
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
