#!/usr/bin/env bash
# Content stamps for build stages
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "stamp: usage: stamp.sh update|check|write STAMP SETTINGS FILE..." >&2
    exit 2
fi
action="$1"
stamp="$2"
settings="$3"
shift 3

# Refuse a missing input, so that a stage never runs on part of its inputs
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: input $file is missing" >&2
        exit 1
    fi
done

# Hash the settings, then each file's name and content
hash=$( {
    printf 'settings %s\n' "$settings"
    for file in "$@"; do
        printf 'file %s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
} | sha256sum | cut -d' ' -f1 )

old=""
if [ -f "$stamp" ]; then
    old=$(cat "$stamp")
fi

# Rewrite on update only for a new hash, so that make sees a new date only then
case "$action" in
    update)
        if [ "$hash" = "$old" ]; then
            echo "stamp: $stamp unchanged ($# inputs)"
        else
            mkdir -p "$(dirname "$stamp")"
            echo "$hash" > "$stamp"
            echo "stamp: $stamp changed ($# inputs), stage will run"
        fi
        ;;
    check)
        if [ "$hash" = "$old" ]; then
            echo "stamp: $stamp matches ($# inputs)"
            exit 0
        fi
        echo "stamp: $stamp differs ($# inputs)"
        exit 1
        ;;
    write)
        mkdir -p "$(dirname "$stamp")"
        echo "$hash" > "$stamp"
        echo "stamp: wrote $stamp"
        ;;
    *)
        echo "stamp: unknown action $action" >&2
        exit 2
        ;;
esac
