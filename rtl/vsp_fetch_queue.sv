// =============================================================================
// vsp_fetch_queue.sv : pair fetch, instruction queue and epoch
// =============================================================================

module vsp_fetch_queue
  import vsp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         running,
  input  logic         redirect,
  input  logic         new_path,
  input  logic [8:0]   redirect_pc,
  input  logic         issue,
  output logic [2:0]   epoch,

  output logic         fetch_req,
  output logic [7:0]   fetch_addr,
  output logic [2:0]   fetch_epoch,
  input  logic         reply_valid,
  input  logic [127:0] reply_data,
  input  logic [2:0]   reply_epoch,
  output logic         fetch_busy,

  output logic [QUEUE_SIZE-1:0] entry_write,
  output logic [63:0]  entry_word [QUEUE_SIZE],
  output logic         head_valid,
  output logic [2:0]   head_index,
  output logic [63:0]  head_word
);

  // ---------------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------------

  // The pointers carry a wrap bit. Even words always land in even entries, so
  // a jump to an odd address starts both pointers at entry 1 and the first
  // pair writes its odd word only.
  logic [3:0] head_ptr;
  logic [3:0] tail_ptr;
  logic [3:0] count;
  logic       pair_write;

  assign count      = tail_ptr - head_ptr;
  assign head_valid = (count != 4'd0);
  assign head_index = head_ptr[2:0];
  assign pair_write = reply_valid && (reply_epoch == epoch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
    end else if (redirect) begin
      head_ptr <= {3'b000, redirect_pc[0]};
      tail_ptr <= {3'b000, redirect_pc[0]};
    end else begin
      if (issue) begin
        head_ptr <= head_ptr + 4'd1;
      end
      if (pair_write) begin
        tail_ptr <= tail_ptr + (tail_ptr[0] ? 4'd1 : 4'd2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Epoch
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (redirect) begin
      epoch <= epoch + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair requests
  // ---------------------------------------------------------------------------

  logic [8:0] fetch_pair;
  logic [8:0] target_pair;
  logic [2:0] reserved;
  logic [2:0] outstanding;
  logic [2:0] settled;
  logic [4:0] committed;
  logic       ready;
  logic       request;

  // Room is counted against the queue and every pair of the current epoch in
  // flight. Pairs of an old epoch are dropped on arrival and need none.
  assign committed = {1'b0, count} + {1'b0, reserved, 1'b0};
  assign ready     = running && !fetch_req && !fetch_pair[8] && (committed <= 5'd6);

  // A jump or a start asks for its first pair at once, with the next epoch.
  // The redirect comes late from issue, so it only gates the last step.
  assign request     = new_path ? !fetch_req : (ready && !redirect);
  assign target_pair = {1'b0, redirect_pc[8:1]};
  assign settled     = outstanding - {2'b00, reply_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req   <= 1'b0;
      fetch_addr  <= '0;
      fetch_epoch <= '0;
      fetch_pair  <= '0;
      reserved    <= '0;
      outstanding <= '0;
    end else begin
      fetch_req <= request;
      if (new_path) begin
        fetch_addr  <= target_pair[7:0];
        fetch_epoch <= epoch + 3'd1;
      end else if (ready) begin
        fetch_addr  <= fetch_pair[7:0];
        fetch_epoch <= epoch;
      end

      // Step past a pair in the cycle after its request, off the issue path
      if (redirect) begin
        fetch_pair <= target_pair;
      end else if (fetch_req) begin
        fetch_pair <= fetch_pair + 9'd1;
      end

      if (redirect) begin
        reserved <= {2'b00, request};
      end else begin
        reserved <= reserved + {2'b00, ready} - {2'b00, pair_write};
      end

      outstanding <= request ? settled + 3'd1 : settled;
    end
  end

  assign fetch_busy = (outstanding != 3'd0);

  // ---------------------------------------------------------------------------
  // Queue entries
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < QUEUE_SIZE; e++) begin : gen_entry
    logic        write_clk;
    logic [63:0] word;

    if (e % 2 == 0) begin : gen_even
      assign entry_write[e] = pair_write && !tail_ptr[0] && (tail_ptr[2:1] == 2'(e / 2));
    end else begin : gen_odd
      assign entry_write[e] = pair_write && (tail_ptr[2:1] == 2'(e / 2));
    end

    vsp_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      word <= reply_data[64 * (e % 2) +: 64];
    end

    assign entry_word[e] = word;
  end

  assign head_word = entry_word[head_index];

endmodule
