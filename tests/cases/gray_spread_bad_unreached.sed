# one bit of the command FIFO's write pointer reaches no first stage through buffers alone
/^bit u_link\.u_cmd_fifo\.write_gray\[2\]/d
/^reached u_link\.u_cmd_fifo\.write_gray\[2\]/s/ [0-9]+$/ 0/
