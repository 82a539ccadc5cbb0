#!/bin/sh
# Run a flow command once for each corner
set -e
for corner in slow fast typical; do
  echo "corner $corner"
  "$@" CORNERS=$corner
done
