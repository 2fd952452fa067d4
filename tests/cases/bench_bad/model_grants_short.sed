# the model counts the grants charged before a record's slot only up to t,
# missing the grant in t + 1
s/CLIP_GRANTS_SEEN = 9;/CLIP_GRANTS_SEEN = 8;/
