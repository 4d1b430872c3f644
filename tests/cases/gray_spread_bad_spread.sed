# one bit of the epoch count arrives 1.2 ns late, more than a core cycle after its neighbours
/^bit u_link\.u_fetch\.epoch_gray\[1\]/s/ late [-0-9.]+ / late 1400.0 /
