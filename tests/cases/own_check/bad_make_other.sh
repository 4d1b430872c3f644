#!/bin/sh
# a listed failure, and make fails on another target
echo "grp: intended +0.0 ps"; echo "FAIL grp balance: balance -22.8 ps"; echo "FAIL 1 figures out of limits"
echo "make[1]: *** [Makefile:160: build/flow/skew_slack_slow.txt] Error 1"
exit 2
