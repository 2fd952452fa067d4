# the CCT clock gates' test enable inverted, which holds them open on idle cycles
# in functional mode; the assertion reads the test enable as before
s/\.test_enable (test_enable),/.test_enable (!test_enable),/
