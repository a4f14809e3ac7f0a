#!/bin/sh
set -eu

# two-state build of a testbench; takes Verilator's options
exec poppy verilate "$@"
