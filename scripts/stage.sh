#!/bin/bash
# usage: scripts/stage.sh NAME [-i PATH]... [-u STAGE]... [-c DIR]... -- COMMAND...
#
# Runs COMMAND unless the stage's last successful run had the same key. The key is the content of
# the committed files under each PATH, the stamps of the upstream stages, the command line and the
# tools' versions, never a file's date, so a new checkout resumes from the stages already built.
# Each DIR is emptied before the command runs, since the flow's own targets judge by dates.
set -euo pipefail

name=$1
shift
inputs=()
upstream=()
cleaned=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -u) upstream+=("$2"); shift 2 ;;
    -c) cleaned+=("$2"); shift 2 ;;
    *) echo "stage $name: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "stage $name: no command" >&2
  exit 2
fi
shift

stamps=build/stamps
mkdir -p $stamps
stamp=$stamps/$name

# key, with its errors on the caller's stderr
exec 3>&2
key_file=$(mktemp)
trap 'rm -f $key_file' EXIT
{
  echo "command ${*//$PWD/.}"
  for stage in "${upstream[@]}"; do
    if [ ! -s $stamps/$stage ]; then
      echo "stage $name: upstream stage $stage has not been built" >&3
      exit 1
    fi
    echo "upstream $stage"
    cat $stamps/$stage
  done
  if [ ${#inputs[@]} -gt 0 ]; then
    files=$(git ls-files -- "${inputs[@]}")
    if [ -z "$files" ]; then
      echo "stage $name: no committed file under ${inputs[*]}" >&3
      exit 1
    fi
    git diff --quiet -- "${inputs[@]}" || { echo "stage $name: uncommitted change under ${inputs[*]}" >&3; exit 1; }
    echo "$files" | xargs sha256sum
  fi
  openroad -version
  yosys -V
  signoff --version
  sha256sum $FLOW_HOME/Makefile $FLOW_HOME/scripts/*.tcl $FLOW_HOME/scripts/*.mk | sed "s|$FLOW_HOME|FLOW_HOME|"
} > $key_file 2>&1 || { cat $key_file >&2; exit 1; }
key=$(sha256sum < $key_file | cut -c1-64)

# kept or run
if [ -s $stamp ] && [ "$(head -n 1 $stamp)" = "key $key" ]; then
  echo "stage $name: kept, its inputs are unchanged since $(sed -n 's/^ended //p' $stamp)"
  exit 0
fi
rm -f $stamp
for dir in "${cleaned[@]}"; do
  rm -rf "$dir"
done
cp $key_file $stamps/$name.inputs
echo "stage $name: started $(date -u '+%F %T')" | tee -a $stamps/times.log
start=$(date +%s)
"$@"
end=$(date +%s)
{
  echo "key $key"
  echo "ended $(date -u '+%F %T')"
  echo "run $(head -c 8 /dev/urandom | od -An -tx1 | tr -d ' \n')"
} > $stamp
echo "stage $name: ended $(date -u '+%F %T') after $(( (end - start) / 60 )) minutes" | tee -a $stamps/times.log
