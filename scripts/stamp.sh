#!/bin/sh
# Usage: stamp.sh check|write STAMP INPUT...
# An input that names a file counts by its content, any other word as itself.
# check exits 0 when STAMP holds exactly the digests of the inputs given.
set -e
action=$1
stamp=$2
shift 2

digest() {
  for input in "$@"; do
    if [ -f "$input" ]; then
      printf '%s  %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
    else
      printf '%s  =%s\n' "$(printf '%s' "$input" | sha256sum | cut -d' ' -f1)" "$input"
    fi
  done
}

case $action in
  check)
    [ -f "$stamp" ] || exit 1
    digest "$@" | cmp -s - "$stamp"
    ;;
  write)
    digest "$@" > "$stamp.new"
    mv "$stamp.new" "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
