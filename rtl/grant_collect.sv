module grant_collect #(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [NUM_BANKS-1:0]        g3_valid,
  input  logic [NUM_BANKS-1:0]        g3_descriptor,
  input  logic [NUM_BANKS-1:0]        g3_commit,
  input  logic [NUM_BANKS-1:0][3:0]   g3_class,
  input  logic [NUM_BANKS-1:0][8:0]   g3_cct_index,
  input  logic [NUM_BANKS-1:0][11:0]  g3_qp,
  input  logic [NUM_BANKS-1:0][63:0]  g3_template,
  input  logic [NUM_BANKS-1:0][23:0]  g3_psn,
  input  logic [NUM_BANKS-1:0][12:0]  g3_length,
  input  logic [NUM_BANKS-1:0][7:0]   g3_blocks,
  input  logic [NUM_BANKS-1:0][7:0]   g3_release,

  output logic [1:0]                  table_read,
  output logic [8:0]                  table_index,

  output logic                        commit_valid,
  output logic [3:0]                  commit_class,
  output logic [7:0]                  commit_blocks,
  output logic [7:0]                  commit_release,

  output logic [1:0]                  write_valid,
  output logic [63:0]                 write_template,
  output logic [23:0]                 write_psn,
  output logic [12:0]                 write_length,
  output logic [11:0]                 write_qp,
  output logic [2:0]                  write_vl
);

  // at most one bank is in G3 in any cycle
  logic        descriptor_valid;
  logic [3:0]  selected_class;
  logic [11:0] selected_qp;
  logic [63:0] selected_template;
  logic [23:0] selected_psn;
  logic [12:0] selected_length;

  always_comb begin
    table_read        = '0;
    table_index       = '0;
    commit_valid      = 1'b0;
    commit_class      = '0;
    commit_blocks     = '0;
    commit_release    = '0;
    descriptor_valid  = 1'b0;
    selected_class    = '0;
    selected_qp       = '0;
    selected_template = '0;
    selected_psn      = '0;
    selected_length   = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (g3_valid[b]) begin
        table_read[g3_class[b][3]] = 1'b1;
        table_index                = table_index | g3_cct_index[b];
        selected_class             = selected_class | g3_class[b];
      end
      if (g3_commit[b]) begin
        commit_valid  = 1'b1;
        commit_blocks  = commit_blocks | g3_blocks[b];
        commit_release = commit_release | g3_release[b];
      end
      if (g3_descriptor[b]) begin
        descriptor_valid  = 1'b1;
        selected_qp       = selected_qp | g3_qp[b];
        selected_template = selected_template | g3_template[b];
        selected_psn      = selected_psn | g3_psn[b];
        selected_length   = selected_length | g3_length[b];
      end
    end
    commit_class = selected_class;
  end

  // G4 descriptor register
  logic gate_enable;
  logic gated_clock;

  assign gate_enable = rst || descriptor_valid;

  clock_gate u_descriptor_gate (
    .clock       (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid[0] <= descriptor_valid && !selected_class[3];
      write_valid[1] <= descriptor_valid && selected_class[3];
    end
  end

  always_ff @(posedge gated_clock) begin
    write_template <= selected_template;
    write_psn      <= selected_psn;
    write_length   <= selected_length;
    write_qp       <= selected_qp;
    write_vl       <= selected_class[2:0];
  end

endmodule
