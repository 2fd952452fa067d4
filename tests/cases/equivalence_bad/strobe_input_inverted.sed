# u_ring_node.ring_in_strobe_q loads the complement of its D input through a
# new inverter, declared with its net in front of the register; the match
# takes any suffix of the register's name, which synthesis gives by its kind
/^ SDFH[^ ]* \\u_ring_node\.ring_in_strobe_q\$_[A-Z0-9_]*_ /{
:statement
/;$/!{
N
b statement
}
s/^\(.*\)\.D(\([^()]*\))/ wire ring_in_strobe_q_inverted;\n INVx1_ASAP7_75t_R ring_in_strobe_q_inverter (.A(\2), .Y(ring_in_strobe_q_inverted));\n\1.D(ring_in_strobe_q_inverted)/
}
