#!/bin/sh
# a listed failure, then a crash
echo "grp: intended +0.0 ps"; echo "FAIL grp balance: balance -22.8 ps"; echo "FAIL 1 figures out of limits"
echo "Traceback (most recent call last):"
exit 1
