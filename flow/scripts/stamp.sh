#!/bin/sh
# =============================================================================
# stamp.sh : rewrite a stage stamp only when its inputs' content changed
# =============================================================================
# An input FILE:Name1,Name2 counts only the part of a settings file ahead of
# its first section and the sections titled Name1 and Name2.

set -e
stamp=$1
shift

sections() {
  awk -v names=",$2," '
    /^# -{20,}$/ { state = (state == 1) ? 0 : (state == 2 ? 0 : 1); next }
    state == 1 && /^# / { title = substr($0, 3); inside = index(names, "," title ","); state = 2; next }
    { state = 0 }
    title == "" || inside { print }
  ' "$1"
}

new=$(mktemp)
trap 'rm -f "$new"' EXIT
for input in "$@"; do
  case $input in
    *:*) sections "${input%%:*}" "${input#*:}" | sha256sum | sed "s|-\$|$input|" ;;
    *)   sha256sum "$input" ;;
  esac
done >"$new"

if ! cmp -s "$new" "$stamp"; then
  mkdir -p "$(dirname "$stamp")"
  cat "$new" >"$stamp"
fi
