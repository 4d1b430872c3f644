#!/bin/sh
# a listed failure beside one that is not listed
echo "grp: intended +0.0 ps"; echo "FAIL grp balance: balance -22.8 ps"; echo "FAIL 1 figures out of limits"
echo "FAIL skew 81.0 ps over 80 ps"
exit 1
