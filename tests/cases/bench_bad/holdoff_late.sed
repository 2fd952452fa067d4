# the link-credit hold-off ends one cycle late
s/holdoff_done\[p\] = since_reset >= holdoff\[p\];/holdoff_done[p] = since_reset > holdoff[p];/
