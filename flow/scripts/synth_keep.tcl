# The two lockstep datapath copies stay modules of their own. Flat synthesis merges their equal
# registers, which would leave one flop feeding both copies and nothing for the checker to compare.
setattr -mod -set keep_hierarchy 1 dfu_datapath*
