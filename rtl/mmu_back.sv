module mmu_back
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // misses from the banks
  input  logic [BANKS-1:0] bank_miss_valid,
  input  logic [BANKS-1:0] bank_miss_port,
  input  logic [2*BANKS-1:0] bank_miss_cause,
  input  logic [BANKS*REQ_USED-1:0] bank_miss_data,

  // command bus
  output logic [BANKS-1:0] cmd_valid,
  output logic [2:0] cmd_op,
  output logic cmd_port,
  output logic [7:0] cmd_set,
  output logic [11:0] cmd_aux,
  output logic [63:0] cmd_data,
  input  logic [BANKS-1:0] cmd_credit,

  // walker
  input  logic walk_enable,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [4:0] wr_id,
  output logic [39:0] wr_epn,
  output logic [19:0] wr_pid,
  output logic [11:0] wr_lpid,
  output logic [1:0] wr_acc,
  output logic wr_priv,
  input  logic wd_valid,
  output logic wd_ready,
  input  logic [4:0] wd_id,
  input  logic [1:0] wd_status,
  input  logic [ENT_W-1:0] wd_entry,

  // credits exchanged with the front end
  output logic [1:0] freed,
  input  logic [2*BANKS-1:0] result_left,

  // invalidation sequencer
  input  logic inv_accept,
  input  logic inv_wi_pending,
  input  logic inv_hold,
  input  logic inv_cmd_valid,
  input  logic [BANKS-1:0] inv_cmd_banks,
  input  logic [2:0] inv_cmd_op,
  input  logic [7:0] inv_cmd_set,
  input  logic [11:0] inv_cmd_aux,
  input  logic [63:0] inv_cmd_data,
  input  logic inv_cmd_last,
  output logic inv_cmd_taken,
  output logic returns_home,
  output logic banks_drained,

  // status and events
  output logic [4:0] queue_used,
  output logic walk_busy,
  output logic [2:0] ev_miss,
  output logic ev_walk,
  output logic ev_fault,
  output logic [2:0] ev_error,
  output logic [39:0] ev_error_epn
);

  localparam logic [2:0] RESULT_IDLE = 3'd0;
  localparam logic [2:0] RESULT_LEAD = 3'd1;
  localparam logic [2:0] RESULT_FILL1 = 3'd2;
  localparam logic [2:0] RESULT_FOLLOW = 3'd3;
  localparam logic [2:0] QUEUE_PLACES = 3'(CMD_QUEUE);

  logic [BANKS-1:0] rx_valid;
  logic [BANKS-1:0] rx_port;
  logic [2*BANKS-1:0] rx_cause;
  logic [BANKS*REQ_USED-1:0] rx_data;

  logic [2:0] result_state;
  logic [4:0] lead_id;
  logic [1:0] result_status;
  logic [ENT_W-1:0] result_entry;
  logic result_load;
  logic result_ok;
  logic result_busy_next;
  logic ahead;
  logic lead_port;
  logic [5:0] lead_tag;
  logic [1:0] lead_bank;
  logic [7:0] lead_set;
  logic queue_lead_port;
  logic [5:0] queue_lead_tag;
  logic [9:0] queue_lead_index;
  logic [39:0] queue_error_epn;
  logic error_read;
  logic pick_valid;
  logic pick_port;
  logic [5:0] pick_tag;
  logic follow_none;

  logic [BANKS-1:0] credit_q;
  logic [2:0] bank_credits [BANKS];
  logic [2:0] bank_credits_next [BANKS];
  logic [2:0] drain_count [BANKS];
  logic [2*BANKS-1:0] result_left_q;
  logic [2*BANKS-1:0] return_credits;
  logic [BANKS-1:0] lead_onehot;
  logic [BANKS-1:0] bank_ready;
  logic lead_room;
  logic respond_port;
  logic [BANKS-1:0] respond_banks;
  logic [BANKS-1:0] respond_onehot;
  logic inv_turn;
  logic inv_send;
  logic result_open;
  logic send_fill0;
  logic send_respond_lead;
  logic send_follow;
  logic finish;
  logic [BANKS-1:0] sent;
  logic [2*BANKS-1:0] consume;
  logic [59:0] respond_data;

  logic [BANKS-1:0] bank_parity;
  logic [BANKS-1:0] bank_multi;
  logic [BANKS-1:0] bank_error;
  logic [BANKS-1:0] bank_error_first;
  logic [39:0] bank_error_epn;
  logic l2_error;
  logic [2:0] miss_count;

  // receive flops at the bank boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= '0;
      credit_q <= '0;
      result_left_q <= '0;
    end else begin
      rx_valid <= bank_miss_valid;
      credit_q <= cmd_credit;
      result_left_q <= result_left;
    end
  end

  always_ff @(posedge clk) begin
    rx_port <= bank_miss_port;
    rx_cause <= bank_miss_cause;
    rx_data <= bank_miss_data;
  end

  mmu_miss_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_port(rx_port),
    .rx_data(rx_data),
    .walk_enable(walk_enable),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_id(wr_id),
    .wr_epn(wr_epn),
    .wr_pid(wr_pid),
    .wr_lpid(wr_lpid),
    .wr_acc(wr_acc),
    .wr_priv(wr_priv),
    .result_load(result_load),
    .result_id(wd_id),
    .lead_port(queue_lead_port),
    .lead_tag(queue_lead_tag),
    .lead_index(queue_lead_index),
    .follow_active(result_state != RESULT_IDLE),
    .follow_id(lead_id),
    .pick_valid(pick_valid),
    .pick_port(pick_port),
    .pick_tag(pick_tag),
    .pick_take(send_follow),
    .follow_none(follow_none),
    .lead_free(finish),
    .error_read(error_read),
    .error_epn(queue_error_epn),
    .used(queue_used),
    .walk_busy(walk_busy)
  );

  // walk result register
  assign result_load = wd_valid & wd_ready;
  assign result_ok = result_status == ST_OK;
  assign finish = (result_state == RESULT_FOLLOW) & follow_none;
  assign result_busy_next = result_load | ((result_state != RESULT_IDLE) & ~finish);

  always_ff @(posedge clk) begin
    if (result_load) begin
      lead_id <= wd_id;
      result_status <= wd_status;
      result_entry <= wd_entry;
      lead_port <= queue_lead_port;
      lead_tag <= queue_lead_tag;
      lead_bank <= queue_lead_index[1:0];
      lead_set <= queue_lead_index[9:2];
    end
  end

  // results are held off from an accepted invalidation until the walker has it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_ready <= 1'b0;
      ahead <= 1'b0;
    end else begin
      wd_ready <= ~result_busy_next & ~inv_wi_pending;
      ahead <= result_busy_next & (inv_accept | ahead);
    end
  end

  // command bus arbitration. a result taken before an invalidation goes
  // ahead of it, and later results wait until its commands are out
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ready[b] = bank_credits[b] != 3'd0;
      lead_onehot[b] = int'(lead_bank) == b;
    end
  end

  // a fill goes to the bank of its page, a respond to any bank with room in
  // its own return queue entry for the port
  assign respond_port = (result_state == RESULT_LEAD) ? lead_port : pick_port;
  assign respond_banks = bank_ready & (respond_port ? return_credits[BANKS +: BANKS] : return_credits[0 +: BANKS]);
  assign respond_onehot = respond_banks & (~respond_banks + 4'd1);
  assign lead_room = (bank_credits[lead_bank] > 3'd1) & return_credits[{lead_port, lead_bank}];

  assign inv_turn = inv_cmd_valid & ~ahead & (result_state != RESULT_FILL1);
  assign inv_send = inv_turn & ((inv_cmd_banks & ~bank_ready) == '0);
  assign result_open = ~inv_turn & (~inv_hold | ahead);
  assign send_fill0 = (result_state == RESULT_LEAD) & result_ok & result_open & lead_room;
  assign send_respond_lead = (result_state == RESULT_LEAD) & ~result_ok & result_open & (respond_banks != '0);
  assign send_follow = (result_state == RESULT_FOLLOW) & pick_valid & result_open & (respond_banks != '0);
  assign inv_cmd_taken = inv_send;

  always_comb begin
    if (inv_send) begin
      sent = inv_cmd_banks;
    end else if (send_fill0 || result_state == RESULT_FILL1) begin
      sent = lead_onehot;
    end else if (send_respond_lead || send_follow) begin
      sent = respond_onehot;
    end else begin
      sent = '0;
    end
    consume = '0;
    if (send_fill0) begin
      consume[{lead_port, lead_bank}] = 1'b1;
    end
    if (send_respond_lead || send_follow) begin
      consume = respond_port ? {respond_onehot, {BANKS{1'b0}}} : {{BANKS{1'b0}}, respond_onehot};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_state <= RESULT_IDLE;
    end else begin
      case (result_state)
        RESULT_IDLE: begin
          if (result_load) begin
            result_state <= RESULT_LEAD;
          end
        end
        RESULT_LEAD: begin
          if (send_fill0) begin
            result_state <= RESULT_FILL1;
          end else if (send_respond_lead) begin
            result_state <= RESULT_FOLLOW;
          end
        end
        RESULT_FILL1: begin
          result_state <= RESULT_FOLLOW;
        end
        default: begin
          if (finish) begin
            result_state <= RESULT_IDLE;
          end
        end
      endcase
    end
  end

  // respond data is response bits 65:6, taken from the entry when translated
  assign respond_data = {result_status, result_ok ? result_entry[ENT_ATT+5:ENT_RPN] : 58'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_send) begin
      cmd_op <= inv_cmd_op;
      cmd_set <= inv_cmd_set;
      cmd_aux <= inv_cmd_aux;
      cmd_data <= inv_cmd_data;
    end else if (send_fill0) begin
      cmd_op <= CMD_FILL0;
      cmd_port <= lead_port;
      cmd_set <= lead_set;
      cmd_aux <= {6'd0, lead_tag};
      cmd_data <= result_entry[63:0];
    end else if (result_state == RESULT_FILL1) begin
      cmd_op <= CMD_FILL1;
      cmd_data <= result_entry[127:64];
    end else if (send_respond_lead) begin
      cmd_op <= CMD_RESPOND;
      cmd_port <= lead_port;
      cmd_aux <= {6'd0, lead_tag};
      cmd_data <= {4'd0, respond_data};
    end else if (send_follow) begin
      cmd_op <= CMD_RESPOND;
      cmd_port <= pick_port;
      cmd_aux <= {6'd0, pick_tag};
      cmd_data <= {4'd0, respond_data};
    end
  end

  // bank command credits, and the commands still queued in each bank when
  // the last command of an invalidation went out
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_credits_next[b] = bank_credits[b] - {2'd0, sent[b]} + {2'd0, credit_q[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_credits[b] <= QUEUE_PLACES;
        drain_count[b] <= 3'd0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_credits[b] <= bank_credits_next[b];
        if (inv_send && inv_cmd_last) begin
          drain_count[b] <= QUEUE_PLACES - bank_credits_next[b];
        end else if (drain_count[b] != 3'd0) begin
          drain_count[b] <= drain_count[b] - {2'd0, credit_q[b]};
        end
      end
    end
  end

  always_comb begin
    banks_drained = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (drain_count[b] != 3'd0) begin
        banks_drained = 1'b0;
      end
    end
  end

  // return credits, one for each port and bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_credits <= '1;
      freed <= 2'd0;
      error_read <= 1'b0;
    end else begin
      return_credits <= (return_credits & ~consume) | result_left_q;
      freed[0] <= (send_follow & ~pick_port) | (finish & ~lead_port);
      freed[1] <= (send_follow & pick_port) | (finish & lead_port);
      error_read <= l2_error;
    end
  end

  assign returns_home = return_credits == '1;

  // events and error capture
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_parity[b] = rx_valid[b] & (rx_cause[2*b +: 2] == MISS_PARITY);
      bank_multi[b] = rx_valid[b] & (rx_cause[2*b +: 2] == MISS_MULTI);
    end
    miss_count = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      miss_count = miss_count + {2'd0, rx_valid[b]};
    end
    bank_error = bank_parity | bank_multi;
    bank_error_first = bank_error & (~bank_error + 4'd1);
    bank_error_epn = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_error_first[b]) begin
        bank_error_epn = bank_error_epn | rx_data[b*REQ_USED + REQ_EPN +: 40];
      end
    end
  end

  assign l2_error = result_load & (wd_status == ST_MCHECK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_miss <= 3'd0;
      ev_walk <= 1'b0;
      ev_fault <= 1'b0;
      ev_error <= 3'd0;
    end else begin
      ev_miss <= miss_count;
      ev_walk <= wr_valid & wr_ready;
      ev_fault <= result_load & (wd_status != ST_OK);
      ev_error <= {error_read, bank_multi != '0, bank_parity != '0};
    end
  end

  always_ff @(posedge clk) begin
    ev_error_epn <= (bank_error != '0) ? bank_error_epn : queue_error_epn;
  end

endmodule
