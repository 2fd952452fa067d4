package pick_bound_pkg;

  // the interface manual's scheduling bound, for n = 128 QPs in a half
  localparam int GRANT_LIMIT = 6 * 128 - 3;
  localparam int OTHER_HALF_LIMIT = 3;

  // each bank's figures, for the bench's report
  int monitors;
  longint picks[16];
  longint withheld[16][2];
  longint waits[16];
  int worst_count[16];
  int worst_qp[16];
  longint worst_from[16];
  int worst_other_half[16];

endpackage
