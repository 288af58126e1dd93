# Cells added since the power grid join the supply nets.
global_connect
