# the record of the tree stage's shift hold session loses every tenth cell
1~10d
