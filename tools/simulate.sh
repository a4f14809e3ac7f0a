#!/bin/sh
set -eu

top=$1
shift

# four-state run, so registers start unknown
exec poppy sim --threads 1 --build-threads 2 --top "$top" "$@"
