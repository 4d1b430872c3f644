# a count left out of the report
/^(count|bit|reached) u_config\.u_tag_events\.core_gray/d
