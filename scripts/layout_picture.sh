#!/usr/bin/env bash
# Layout picture of a database: layout_picture.sh DATABASE.odb PICTURE.png
set -euo pipefail
script="$(cd "$(dirname "$0")" && pwd)/layout_picture.tcl"
database="$(realpath "$1")"
picture="$(realpath -m "$2")"
echo "picture of $1 into $2"
QT_QPA_PLATFORM=offscreen PNG="$picture" openroad -no_init -exit <(printf 'read_db %s\ngui::show "source %s" false\n' "$database" "$script")
test -s "$picture"
