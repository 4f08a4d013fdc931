// =============================================================================
// vsp_const_arbiter.sv : constant bank arbitration and replies
// =============================================================================

module vsp_const_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // Requests from the tile pins
  input  logic [3:0]      const_req,
  input  logic [3:0][8:0] const_addr,
  input  logic [3:0][5:0] const_id,

  // Epoch changes seen elsewhere
  input  logic [3:0]      fetch_seen,
  input  logic [3:0][2:0] fetch_epoch,
  input  logic [3:0]      tile_start,

  // Bank reads, stage A
  output logic [1:0]      bank_read,
  output logic [1:0][7:0] bank_row,

  // Replies to the tile pins
  output logic [3:0]      const_ack,
  output logic [3:0]      const_gnt,
  output logic [3:0][5:0] const_ack_id,
  output logic [3:0]      grant_bank
);

  // ---------------------------------------------------------------------------
  // Arrival
  // ---------------------------------------------------------------------------
  logic [3:0]      request_valid;
  logic [3:0][8:0] request_addr;
  logic [3:0][5:0] request_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 4'd0;
    end else begin
      request_valid <= const_req;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= const_addr;
    request_id   <= const_id;
  end

  // ---------------------------------------------------------------------------
  // Owed state and round robin, per bank
  // ---------------------------------------------------------------------------
  // A loss makes the tile owed for that request only (identified by const_id).
  // Newer requests of an owed tile rank below every other tile, so a grant
  // to them neither clears the debt nor delays another tile's resend.
  logic [1:0][3:0]      owed;
  logic [1:0][3:0][5:0] owed_id;
  logic [1:0][3:0][3:0] older;
  logic [1:0][1:0]      pointer;

  logic [3:0][3:0]      same_row;
  logic [1:0][3:0]      candidate;
  logic [1:0][3:0]      live;
  logic [1:0][3:0]      resend;
  logic [1:0][3:0]      fresh;
  logic [1:0][3:0]      newer;
  logic [1:0][3:0][3:0] first;
  logic [1:0][3:0][3:0] beats;
  logic [1:0][3:0]      winner;
  logic [1:0][3:0]      grant;
  logic [1:0][3:0]      lost_fresh;
  logic [1:0][3:0]      keep;
  logic [1:0][1:0]      winner_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same_row[i][j] = request_addr[i][8:1] == request_addr[j][8:1];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4; i++) begin
        candidate[b][i] = request_valid[i] & (request_addr[i][0] == b[0]);

        // Debt is dropped once the tile shows another epoch
        live[b][i] = owed[b][i]
                   & !tile_start[i]
                   & !(request_valid[i] & (request_id[i][5:3] != owed_id[b][i][5:3]))
                   & !(fetch_seen[i] & (fetch_epoch[i] != owed_id[b][i][5:3]));

        resend[b][i] = candidate[b][i] & live[b][i] & (request_id[i] == owed_id[b][i]);
        fresh[b][i]  = candidate[b][i] & !live[b][i];
        newer[b][i]  = candidate[b][i] & live[b][i] & !resend[b][i];
      end

      // Round-robin order starting at the pointer
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          first[b][i][j] = 2'(i - pointer[b]) < 2'(j - pointer[b]);
        end
      end

      // Resends by loss age, then fresh requests, then newer requests
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          beats[b][i][j] = (resend[b][i] & !resend[b][j])
                         | (resend[b][i] & older[b][i][j])
                         | (resend[b][i] & !older[b][j][i] & first[b][i][j])
                         | (fresh[b][i] & !resend[b][j] & !fresh[b][j])
                         | (fresh[b][i] & fresh[b][j] & first[b][i][j])
                         | (newer[b][i] & newer[b][j] & first[b][i][j]);
        end
      end

      for (int i = 0; i < 4; i++) begin
        winner[b][i] = candidate[b][i];
        for (int j = 0; j < 4; j++) begin
          if (j != i) begin
            winner[b][i] = winner[b][i] & (!candidate[b][j] | beats[b][i][j]);
          end
        end
      end

      bank_read[b] = |candidate[b];
      bank_row[b]  = 8'd0;
      for (int i = 0; i < 4; i++) begin
        bank_row[b] = bank_row[b] | ({8{winner[b][i]}} & request_addr[i][8:1]);
      end

      // Every request on the winner's row shares its read
      for (int i = 0; i < 4; i++) begin
        grant[b][i] = 1'b0;
        for (int j = 0; j < 4; j++) begin
          grant[b][i] = grant[b][i] | (winner[b][j] & same_row[i][j]);
        end
        grant[b][i] = grant[b][i] & candidate[b][i];
      end

      for (int i = 0; i < 4; i++) begin
        lost_fresh[b][i] = fresh[b][i] & !grant[b][i];
        keep[b][i]       = live[b][i] & !(resend[b][i] & grant[b][i]);
      end

      winner_index[b] = 2'd0;
      for (int i = 0; i < 4; i++) begin
        if (winner[b][i]) begin
          winner_index[b] = 2'(i);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed    <= '0;
      older   <= '0;
      pointer <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        owed[b] <= keep[b] | lost_fresh[b];
        if (|winner[b]) begin
          pointer[b] <= winner_index[b] + 2'd1;
        end

        // Losses in one round are equal in age
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            if (lost_fresh[b][i]) begin
              older[b][i][j] <= 1'b0;
            end else if (lost_fresh[b][j]) begin
              older[b][i][j] <= keep[b][i];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4; i++) begin
        if (lost_fresh[b][i]) begin
          owed_id[b][i] <= request_id[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replies
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      const_ack <= 4'd0;
      const_gnt <= 4'd0;
    end else begin
      const_ack <= request_valid;
      const_gnt <= grant[0] | grant[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      const_ack_id[i] <= request_id[i];
      grant_bank[i]   <= request_addr[i][0];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A request that lost while its tile was not owed is granted by its fourth
  // round. Its resends must name the same constant, and the tile must not
  // keep sending new entries while a lost one waits for its resend.
  localparam int RESEND_WINDOW = 8;

  logic [1:0][3:0][1:0] check_losses;
  logic [1:0][3:0][7:0] check_owed_addr;
  logic [3:0][7:0]      check_lost;
  logic [3:0][7:0]      check_unsent;
  logic [3:0][2:0]      check_epoch;
  logic [3:0][3:0]      check_wait;
  logic [3:0]           check_drop;
  logic [3:0]           check_granted;

  // Judged from the first reset on, whatever the registers start with: the
  // reset asserts on a clk edge, after the registers' first cycles
  logic check_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end else begin
      check_armed <= check_armed;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      check_granted[i] = grant[0][i] | grant[1][i];
      check_drop[i]    = tile_start[i]
                       | (request_valid[i] & (request_id[i][5:3] != check_epoch[i]))
                       | (fetch_seen[i] & (fetch_epoch[i] != check_epoch[i]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_losses <= '0;
      check_lost   <= '0;
      check_unsent <= '0;
      check_epoch  <= '0;
      check_wait   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 4; i++) begin
          if (lost_fresh[b][i]) begin
            check_losses[b][i]    <= 2'd1;
            check_owed_addr[b][i] <= request_addr[i][8:1];
          end else if (resend[b][i] & !grant[b][i]) begin
            check_losses[b][i] <= check_losses[b][i] + 2'd1;
          end
          assert (!check_armed | !(resend[b][i] & !grant[b][i] & (check_losses[b][i] == 2'd3)))
            else $error("tile %0d waited more than four rounds on bank %0d", i, b);
          assert (!check_armed | !resend[b][i] | (request_addr[i][8:1] == check_owed_addr[b][i]))
            else $error("tile %0d resent entry %0h with another address", i, request_id[i]);
        end
      end

      for (int i = 0; i < 4; i++) begin
        logic [7:0] lost;
        logic [7:0] unsent;
        logic       resent;
        lost   = check_drop[i] ? 8'd0 : check_lost[i];
        unsent = check_drop[i] ? 8'd0 : check_unsent[i];
        resent = request_valid[i] & lost[request_id[i][2:0]];
        if (request_valid[i]) begin
          assert (!check_armed | resent | (check_wait[i] < 4'(RESEND_WINDOW)))
            else $error("tile %0d sent a new constant request before its lost one", i);
          unsent[request_id[i][2:0]] = 1'b0;
          lost[request_id[i][2:0]]   = !check_granted[i];
          unsent[request_id[i][2:0]] = !check_granted[i];
        end
        check_lost[i]   <= lost;
        check_unsent[i] <= unsent;
        if (request_valid[i]) begin
          check_epoch[i] <= request_id[i][5:3];
        end else if (fetch_seen[i]) begin
          check_epoch[i] <= fetch_epoch[i];
        end
        if (resent | (unsent == 8'd0)) begin
          check_wait[i] <= 4'd0;
        end else if (check_wait[i] != 4'hF) begin
          check_wait[i] <= check_wait[i] + 4'd1;
        end
      end
    end
  end

endmodule
