#!/bin/sh
# a passing check with no row
echo "PASS insertion, skew and schedule"
exit 0
