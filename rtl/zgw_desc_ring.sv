// ============================================================================
// zgw_desc_ring.sv
// Descriptor ring writer and reader with verify bypass
// ============================================================================

module zgw_desc_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,
  output logic        busy,
  input  logic        init_active,

  // completion engine
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,

  // verify
  input  logic        desc_bypass,
  output logic        ring_valid,
  input  logic        ring_ready,
  output logic [31:0] ring_data,
  output logic        ring_idle,

  // u_desc_ring
  output logic        ring_wr_en,
  output logic [7:0]  ring_wr_addr,
  output logic [31:0] ring_wr_data,
  output logic        ring_rd_en,
  output logic [7:0]  ring_rd_addr,
  input  logic [31:0] ring_rd_data
);

  logic        started;
  logic        accept;
  logic [7:0]  wr_ptr;
  logic [7:0]  rd_ptr;
  logic        waiting;
  logic        issue;
  logic        read_1;
  logic        read_2;
  logic [31:0] hold_data [2];
  logic [1:0]  hold_count;
  logic        hold_head;
  logic        take;
  logic [2:0]  outstanding;

  // ---------------------------------------------------------------- write side
  // Every descriptor is written, including one that verify takes straight
  // from the completion engine, which only moves the read pointer with it.
  assign desc_ready   = started && clk_en && !init_active;
  assign accept       = desc_valid && desc_ready;
  assign ring_wr_en   = accept;
  assign ring_wr_addr = wr_ptr;
  assign ring_wr_data = desc_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      wr_ptr  <= '0;
    end else begin
      started <= 1'b1;
      if (accept) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- read issue
  // A read returns in ring_rd_data two cycles after issue. Reads stop while
  // the two in flight and the hold entries would exceed the hold depth.
  assign waiting     = (wr_ptr != rd_ptr);
  assign take        = ring_valid && ring_ready;
  assign outstanding = {2'b00, read_1} + {2'b00, read_2} + {1'b0, hold_count} - {2'b00, take};
  assign issue       = waiting && (outstanding < 3'd2) && clk_en;

  assign ring_rd_en   = issue;
  assign ring_rd_addr = rd_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      if (issue || (accept && desc_bypass)) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      read_1 <= issue;
      read_2 <= read_1;
    end
  end

  // ---------------------------------------------------------------- output hold
  assign ring_valid = (hold_count != 2'd0) || read_2;
  assign ring_data  = (hold_count != 2'd0) ? hold_data[hold_head] : ring_rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      hold_head  <= 1'b0;
    end else begin
      if (read_2 && !(take && (hold_count == 2'd0))) begin
        if (take) begin
          hold_count <= hold_count;
        end else begin
          hold_count <= hold_count + 1'b1;
        end
      end else if (take && (hold_count != 2'd0)) begin
        hold_count <= hold_count - 1'b1;
      end
      if (take && (hold_count != 2'd0)) begin
        hold_head <= !hold_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_2 && !(take && (hold_count == 2'd0))) begin
      hold_data[hold_head ^ hold_count[0]] <= ring_rd_data;
    end
  end

  assign ring_idle = !waiting && !read_1 && !read_2 && (hold_count == 2'd0);
  assign busy      = desc_valid || waiting || read_1 || read_2 || (hold_count != 2'd0);

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    if (started) begin
      assert (!(accept && desc_bypass && !ring_idle))
        else $error("zgw_desc_ring: bypass while descriptors wait in the ring");
      assert (!(desc_bypass && !accept))
        else $error("zgw_desc_ring: bypass without a descriptor");
    end
  end

endmodule
