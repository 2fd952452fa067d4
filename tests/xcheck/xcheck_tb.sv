`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 0.4;
  localparam real RING_HALF = 4.0;
  localparam int RESET_RING_CYCLES = 4;
  // 2 synchronizer stages, the 256-cycle memory sweep and the 300-cycle
  // bound on STATUS.ready, with margin
  localparam int SETTLE_CYCLES = 320;
  localparam int CHECK_CYCLES = 8000;
  localparam int RESPONSE_WAIT = 64;
  localparam int REPORT_LIMIT = 10;

  // data and scan pins unknown while idle, handshakes unknown until release
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'bx;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic         east0_stall = 1'bx;
  logic         east1_stall = 1'bx;
  logic [63:0]  west0_event = 'x;
  logic         west0_event_valid = 1'bx;
  logic [63:0]  west1_event = 'x;
  logic         west1_event_valid = 1'bx;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_in_strobe = 1'bx;

  logic [15:0]  scan_out;
  logic [127:0] east0_desc;
  logic         east0_valid;
  logic [127:0] east1_desc;
  logic         east1_valid;
  logic [95:0]  west0_blocks_sent;
  logic [95:0]  west1_blocks_sent;
  logic [7:0]   ring_out_data;
  logic         ring_out_strobe;

  bawku_tg dut (.*);

  // clocks, ring offset so that no edges meet
  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #0.2;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // core cycles, 0 at the first rising edge after release
  int edges = 0;
  int release_edge = 0;
  int cycle;
  bit checking = 1'b0;

  always @(posedge core_clk) edges++;

  assign cycle = edges - release_edge - 1;

  // results
  string checked[] = '{"east0_valid", "east1_valid", "east0_desc", "east1_desc",
                       "west0_blocks_sent", "west1_blocks_sent", "scan_out",
                       "ring_out_strobe", "ring_out_data"};
  int    failures = 0;
  string first_failure = "";
  int    last_unknown_edge[string];

  task automatic sample(input string name, input bit unknown);
    if (!unknown) return;
    last_unknown_edge[name] = edges;
    if (!checking) return;
    failures++;
    if (first_failure == "") first_failure = $sformatf("%s at cycle %0d", name, cycle);
    if (failures <= REPORT_LIMIT) $display("xcheck: cycle %0d: %s unknown", cycle, name);
  endtask

  // core outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    sample("east0_valid", $isunknown(east0_valid));
    sample("east1_valid", $isunknown(east1_valid));
    sample("east0_desc", east0_valid === 1'b1 && $isunknown(east0_desc));
    sample("east1_desc", east1_valid === 1'b1 && $isunknown(east1_desc));
    sample("west0_blocks_sent", $isunknown(west0_blocks_sent));
    sample("west1_blocks_sent", $isunknown(west1_blocks_sent));
    sample("scan_out", $isunknown(scan_out));
  end

  // ring outputs, sampled mid-cycle, and responses
  int         responses = 0;
  int         refused = 0;
  int         response_length = 0;
  logic [7:0] response_op;

  always @(negedge ring_clk) begin
    sample("ring_out_strobe", $isunknown(ring_out_strobe));
    sample("ring_out_data", ring_out_strobe === 1'b1 && $isunknown(ring_out_data));
    if (checking && ring_out_strobe === 1'b1) begin
      if (response_length == 1) response_op = ring_out_data;
      response_length++;
    end else if (response_length > 0) begin
      $display("xcheck: cycle %0d: response of %0d bytes, op %02h", cycle, response_length, response_op);
      if (response_length == 13) responses++;
      if (response_op[5:4] != 2'd0) refused++;
      response_length = 0;
    end
  end

  // descriptors seen, so that the data checks are not empty
  int descriptors[2] = '{0, 0};

  always @(negedge core_clk) begin
    if (checking && east0_valid === 1'b1) descriptors[0]++;
    if (checking && east1_valid === 1'b1) descriptors[1]++;
  end

  // ring commands: configuration, then reads during traffic
  typedef struct {
    logic [7:0]  op;
    logic [23:0] address;
    logic [63:0] data;
  } command_t;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;

  // QP 0 on port 0 VL 0 and QP 511 on port 1 VL 7, 100 credits, 128-byte packets
  localparam logic [63:0] QP_STATE_VALUE = (64'd100 << 24) | (64'd128 << 49);

  command_t setup[] = '{
    '{WRITE, 24'h000018, 64'd0},                   // PORT_HOLDOFF 0
    '{WRITE, 24'h000019, 64'd0},                   // PORT_HOLDOFF 1
    '{WRITE, 24'h000010, 64'h201},                 // PORT_CONFIG 0
    '{WRITE, 24'h000011, 64'h201},                 // PORT_CONFIG 1
    '{WRITE, 24'h100002, 64'h0123_4567_89ab_cdef}, // QP_TEMPLATE 0
    '{WRITE, 24'h100001, QP_STATE_VALUE},          // QP_STATE 0
    '{WRITE, 24'h100000, 64'h01},                  // QP_CONTROL 0
    '{WRITE, 24'h101ff2, 64'hfedc_ba98_7654_3210}, // QP_TEMPLATE 511
    '{WRITE, 24'h101ff1, QP_STATE_VALUE},          // QP_STATE 511
    '{WRITE, 24'h101ff0, 64'h1f}                   // QP_CONTROL 511
  };

  command_t reads[] = '{
    '{READ, 24'h000001, 64'd0},                    // STATUS
    '{READ, 24'h000002, 64'd0},                    // ERRORS
    '{READ, 24'h000030, 64'd0},                    // CREDIT 0 0
    '{READ, 24'h00003f, 64'd0},                    // CREDIT 1 7
    '{READ, 24'h100011, 64'd0},                    // QP_STATE 1
    '{READ, 24'h20107f, 64'd0}                     // CCT 1 word 127
  };

  task automatic send_command(input command_t command);
    logic [7:0] frame[13];
    int expected;
    frame[0] = 8'h00;
    frame[1] = command.op;
    for (int i = 0; i < 3; i++) frame[2 + i] = command.address[8*(2-i) +: 8];
    for (int i = 0; i < 8; i++) frame[5 + i] = command.data[8*(7-i) +: 8];
    expected = responses + 1;
    foreach (frame[i]) begin
      @(negedge ring_clk);
      ring_in_strobe = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_strobe = 1'b0;
    ring_in_data = 'x;
    for (int wait_cycles = 0; wait_cycles < RESPONSE_WAIT && responses < expected; wait_cycles++) begin
      @(posedge ring_clk);
    end
  endtask

  // link-credit record, FCCL 1000
  task automatic send_link_credit(input int port, input logic [2:0] vl);
    logic [63:0] record;
    record = (64'd1 << 60) | (64'(vl) << 56) | 64'd1000;
    @(negedge core_clk);
    if (port == 0) {west0_event_valid, west0_event} = {1'b1, record};
    else {west1_event_valid, west1_event} = {1'b1, record};
    @(negedge core_clk);
    {west0_event_valid, west0_event} = {1'b0, 64'bx};
    {west1_event_valid, west1_event} = {1'b0, 64'bx};
  endtask

  // sequence
  initial begin
    int commands;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    east0_stall = 1'b0;
    east1_stall = 1'b0;
    west0_event_valid = 1'b0;
    west1_event_valid = 1'b0;
    ring_in_strobe = 1'b0;
    release_edge = edges;
    $display("xcheck: resets released at %0.1f ns after %0d ring_clk cycles",
             $realtime, RESET_RING_CYCLES);

    wait (cycle == SETTLE_CYCLES);
    checking = 1'b1;
    $display("xcheck: checks from cycle %0d to %0d", cycle, SETTLE_CYCLES + CHECK_CYCLES - 1);

    foreach (setup[i]) send_command(setup[i]);
    send_link_credit(0, 3'd0);
    send_link_credit(1, 3'd7);
    foreach (reads[i]) send_command(reads[i]);
    commands = setup.size() + reads.size();

    wait (cycle == SETTLE_CYCLES + CHECK_CYCLES);
    checking = 1'b0;

    // negative cycles lie before the release
    foreach (checked[i]) begin
      if (last_unknown_edge.exists(checked[i])) begin
        $display("xcheck: %s last unknown in cycle %0d", checked[i],
                 last_unknown_edge[checked[i]] - release_edge - 1);
      end else begin
        $display("xcheck: %s never unknown", checked[i]);
      end
    end
    $display("xcheck: %0d of %0d commands answered, %0d not done", responses, commands, refused);
    $display("xcheck: descriptors %0d on east0, %0d on east1", descriptors[0], descriptors[1]);

    if (failures > 0) begin
      $display("XCHECK FAIL %0d unknown samples, first %s", failures, first_failure);
      $fatal(1, "unknown control outputs");
    end
    if (responses != commands || refused != 0) begin
      $display("XCHECK FAIL %0d of %0d commands answered, %0d not done", responses, commands, refused);
      $fatal(1, "ring commands failed");
    end
    if (descriptors[0] == 0 || descriptors[1] == 0) begin
      $display("XCHECK FAIL no descriptor on an east port");
      $fatal(1, "no traffic");
    end
    $display("XCHECK PASS");
    $finish;
  end

  // bound on simulated time
  initial begin
    #20us;
    $display("XCHECK FAIL simulation still running at %0.1f ns", $realtime);
    $fatal(1, "time limit");
  end

endmodule
