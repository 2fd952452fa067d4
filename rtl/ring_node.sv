module ring_node #(
  parameter int NUM_BANKS = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_side_rst,
  input  logic        core_clk,
  input  logic        core_side_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,
  input  logic        core_ready,
  output logic        command_valid,
  output logic        command_write,
  output logic [23:0] command_address,
  output logic [63:0] command_data,
  input  logic        command_done,
  input  logic [1:0]  command_status,
  input  logic [63:0] command_read_data
);

  localparam int FRAME_BYTES = 13;

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ  = 2'd2;

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_REFUSED   = 2'd2;

  localparam logic [23:0] ADDRESS_ID     = 24'h000000;
  localparam logic [23:0] ADDRESS_STATUS = 24'h000001;

  localparam logic [63:0] ID_WORD = {48'd0, 8'd2, 8'(NUM_BANKS)};

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_DECIDE,
    NODE_ISSUE,
    NODE_CORE_WAIT,
    NODE_SEND
  } node_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  // ring side
  logic [7:0]   ring_in_data_q;
  logic         ring_in_strobe_q;
  logic [3:0]   receive_count;
  logic         receive_drop;
  logic         receive_start;
  logic         receive_overrun;
  logic         receive_take;
  node_state_t  node_state;
  logic [103:0] frame;
  logic [7:0]   frame_hop;
  logic         frame_response;
  logic [23:0]  frame_address;
  logic [1:0]   frame_command;
  logic         frame_known;
  logic         frame_local;
  logic [3:0]   send_count;
  logic         ring_overrun;
  logic         ring_request;
  logic         ack_synced;
  logic         ready_synced;

  // core side
  core_state_t  core_state;
  logic         request_synced;
  logic         core_ack;
  logic [1:0]   response_status;
  logic [63:0]  response_data;

  // ring input register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_in_strobe_q <= 1'b0;
    end else begin
      ring_in_strobe_q <= ring_in_strobe;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_data_q <= ring_in_data;
  end

  // receive framing
  // a frame is taken only if it starts while the node is idle, and the node
  // stays busy until its answer is sent, so the frame register also holds
  // the command words for the crossing
  assign receive_start   = ring_in_strobe_q & (receive_count == 4'd0);
  assign receive_overrun = receive_start & (node_state != NODE_IDLE);
  assign receive_take    = ring_in_strobe_q & (receive_count < 4'(FRAME_BYTES)) & ~receive_drop & ~receive_overrun;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      receive_count <= '0;
      receive_drop  <= 1'b0;
    end else if (!ring_in_strobe_q) begin
      receive_count <= '0;
      receive_drop  <= 1'b0;
    end else begin
      if (receive_count != 4'(FRAME_BYTES)) begin
        receive_count <= receive_count + 4'd1;
      end
      if (receive_overrun) begin
        receive_drop <= 1'b1;
      end
    end
  end

  // frame fields
  assign frame_hop      = frame[103:96];
  assign frame_response = frame[95];
  assign frame_address  = frame[87:64];
  assign frame_command  = frame[89:88];
  assign frame_known    = (frame_command == COMMAND_WRITE) | (frame_command == COMMAND_READ);
  assign frame_local    = (frame_address == ADDRESS_ID) | (frame_address == ADDRESS_STATUS);

  // node control
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      node_state <= NODE_IDLE;
      send_count <= '0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (receive_take && receive_count == 4'(FRAME_BYTES - 1)) begin
            node_state <= NODE_DECIDE;
          end
        end
        NODE_DECIDE: begin
          if (!frame_response && frame_hop == 8'd0 && frame_known && !frame_local && ready_synced) begin
            node_state <= NODE_ISSUE;
          end else begin
            node_state <= NODE_SEND;
          end
        end
        NODE_ISSUE: begin
          if (ring_side_rst) begin
            node_state <= NODE_SEND;
          end else if (!ack_synced) begin
            node_state <= NODE_CORE_WAIT;
          end
        end
        NODE_CORE_WAIT: begin
          if (ring_side_rst || ack_synced) begin
            node_state <= NODE_SEND;
          end
        end
        // NODE_SEND, and the unused codes, which also end in NODE_IDLE
        default: begin
          send_count <= send_count + 4'd1;
          if (send_count == 4'(FRAME_BYTES - 1)) begin
            node_state <= NODE_IDLE;
            send_count <= '0;
          end
        end
      endcase
    end
  end

  // frame register: receive shift, answer, send shift
  always_ff @(posedge ring_clk) begin
    if (node_state == NODE_IDLE) begin
      if (receive_take) begin
        frame <= {frame[95:0], ring_in_data_q};
      end
    end else if (node_state == NODE_DECIDE && !frame_response) begin
      if (frame_hop != 8'd0) begin
        frame[103:96] <= frame_hop - 8'd1;
      end else if (!frame_known) begin
        frame[95:88] <= {1'b1, 1'b0, STATUS_REFUSED, 2'b00, frame_command};
      end else if (frame_local) begin
        if (frame_command == COMMAND_READ) begin
          frame[95:88] <= {1'b1, 1'b0, STATUS_DONE, 2'b00, frame_command};
          frame[63:0]  <= (frame_address == ADDRESS_ID) ? ID_WORD : {62'd0, ring_overrun, ready_synced};
        end else begin
          frame[95:88] <= {1'b1, 1'b0, STATUS_REFUSED, 2'b00, frame_command};
        end
      end else if (!ready_synced) begin
        frame[95:88] <= {1'b1, 1'b0, STATUS_NOT_READY, 2'b00, frame_command};
      end
    end else if (node_state == NODE_ISSUE || node_state == NODE_CORE_WAIT) begin
      if (ring_side_rst) begin
        frame[95:88] <= {1'b1, 1'b0, STATUS_NOT_READY, 2'b00, frame_command};
      end else if (node_state == NODE_CORE_WAIT && ack_synced) begin
        frame[95:88] <= {1'b1, 1'b0, response_status, 2'b00, frame_command};
        if (frame_command == COMMAND_READ) begin
          frame[63:0] <= response_data;
        end
      end
    end else if (node_state == NODE_SEND) begin
      frame <= {frame[95:0], 8'd0};
    end
  end

  // overrun is sticky and cleared by a read of STATUS; a new overrun wins
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_overrun <= 1'b0;
    end else if (receive_overrun) begin
      ring_overrun <= 1'b1;
    end else if (node_state == NODE_DECIDE && !frame_response && frame_hop == 8'd0
                 && frame_command == COMMAND_READ && frame_address == ADDRESS_STATUS) begin
      ring_overrun <= 1'b0;
    end
  end

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_strobe <= 1'b0;
      ring_out_data   <= '0;
    end else if (node_state == NODE_SEND) begin
      ring_out_strobe <= 1'b1;
      ring_out_data   <= frame[103:96];
    end else begin
      ring_out_strobe <= 1'b0;
      ring_out_data   <= '0;
    end
  end

  // crossing, ring side
  always_ff @(posedge ring_clk) begin
    if (ring_side_rst) begin
      ring_request <= 1'b0;
    end else if (node_state == NODE_ISSUE && !ack_synced) begin
      ring_request <= 1'b1;
    end else if (node_state == NODE_CORE_WAIT && ack_synced) begin
      ring_request <= 1'b0;
    end
  end

  sync_cell #(
    .STAGES (2)
  ) u_ack_sync (
    .clock  (ring_clk),
    .reset  (ring_side_rst),
    .data   (core_ack),
    .synced (ack_synced)
  );

  sync_cell #(
    .STAGES (2)
  ) u_ready_sync (
    .clock  (ring_clk),
    .reset  (ring_side_rst),
    .data   (core_ready),
    .synced (ready_synced)
  );

  // crossing, core side
  sync_cell #(
    .STAGES (2)
  ) u_request_sync (
    .clock  (core_clk),
    .reset  (core_side_rst),
    .data   (ring_request),
    .synced (request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      core_state    <= CORE_IDLE;
      command_valid <= 1'b0;
      core_ack      <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            core_state    <= CORE_BUSY;
            command_valid <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (command_done) begin
            core_state <= CORE_ACK;
            core_ack   <= 1'b1;
          end
        end
        // CORE_ACK and the unused code
        default: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // the ring side holds its frame while the request is up, so the command
  // words are taken in the core domain only on the synchronized request
  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      command_write   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
    end else if (core_state == CORE_IDLE && request_synced) begin
      command_write   <= (frame_command == COMMAND_WRITE);
      command_address <= frame_address;
      command_data    <= frame[63:0];
    end
  end

  // likewise the response is held while the acknowledge is up. It has no
  // reset: the ring side sees a core reset two ring cycles late and may still
  // take the words on the acknowledge from before it, so a reset must leave
  // them as the finished command wrote them
  always_ff @(posedge core_clk) begin
    if (!core_side_rst && core_state == CORE_BUSY && command_done) begin
      response_status <= command_status;
      response_data   <= command_read_data;
    end
  end

endmodule
