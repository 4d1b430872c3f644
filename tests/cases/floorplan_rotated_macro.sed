# the tag macro turned by 90 degrees
/^ *- u_cache\.u_tag\.u_macro fakeram_256x128 /s/\) (N|FN|S|FS) ;/) W ;/
