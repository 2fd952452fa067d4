# the buffer that drives east0_valid becomes an inverter
/^ \(BUF\|HB\)[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{
N
s/^ \(BUF\|HB\)[0-9a-z]*\(_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),\n    \.Y(east0_valid));\)$/ INVx2\2/
}
