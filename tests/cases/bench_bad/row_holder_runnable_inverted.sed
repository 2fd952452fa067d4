# a runnable holder of the extra credit row counts as not runnable, and a QP that cannot run as runnable
s/runnable\[i\] = enable\[i\] && timer_zero\[i\] && class_ready\[i\] && zero_delay\[i\];/runnable[i] = !(enable[i] \&\& timer_zero[i] \&\& class_ready[i]) \&\& zero_delay[i];/
