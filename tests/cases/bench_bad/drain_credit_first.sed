# a half always drains its credit table first
s/if (becn_found && (becn_first || !credit_found)) begin/if (becn_found \&\& !credit_found) begin/
