set frozen_die {261.252 174.150}
set frozen_cell_area 13030
