#!/bin/sh
# a failing check whose one failure is listed, closed by make's line for the check itself
echo "grp: intended +0.0 ps"; echo "FAIL grp balance: balance -22.8 ps"; echo "FAIL 1 figures out of limits"
echo "make[1]: *** [Makefile:172: good_open] Error 1"
exit 1
