# a chained flop takes a spare's name, so a chain holds a spare
s/u_link\.engine_request_q\$_DFF_P_/spare_g99_sdfh_0/g
