#!/usr/bin/env bash
# The commit that the named source paths come from, for the heading of a
# generated table: the short commit, with "+changes" when any of the paths
# differs from it, or "(no commit)" outside a repository.
set -u
commit=$(git rev-parse --short=7 HEAD 2>/dev/null) || { echo "(no commit)"; exit 0; }
if [ -n "$(git status --porcelain -- "$@" 2>/dev/null)" ]; then
  echo "$commit+changes"
else
  echo "$commit"
fi
