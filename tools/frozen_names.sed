# FIFO SIDES
s/\\(u_[a-z]+_fifo)\.(write|read)_(binary|gray|request|ack|running) /\\\1.u_\2_side.\3 /g
s/\\(u_[a-z]+_fifo)\.u_read_(gray|flush)_sync\./\\\1.u_write_side.u_peer_\2_sync./g
s/\\(u_[a-z]+_fifo)\.u_write_(gray|flush)_sync\./\\\1.u_read_side.u_peer_\2_sync./g
