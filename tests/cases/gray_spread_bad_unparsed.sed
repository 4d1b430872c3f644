# a line that the check can't read
/^bit u_link\.u_engine\.ack_gray\[0\]/s/ early [-0-9.]+$/ early n\/a/
