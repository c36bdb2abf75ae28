#!/bin/sh
set -u

cd "$(dirname "$0")/../.."
out="$(readlink -m build)/murphi"
mkdir -p "$out" || exit 1
failed=0

# run one model, or one seeded fault of it that must be caught with the given message
check() {
  model=$1
  fault=$2
  expect=$3
  name=$model
  source=model/murphi/$model.m
  if [ "$fault" -ne 0 ]; then
    name=${model}_fault$fault
    source=$out/$name.m
    sed "s/^  FAULT: 0;/  FAULT: $fault;/" "model/murphi/$model.m" > "$source"
    if ! grep -q "^  FAULT: $fault;" "$source"; then
      echo "$name: FAIL, fault not set"
      failed=1
      return
    fi
  fi

  if ! rumur --quiet --threads 2 --output "$out/$name.c" "$source" ||
     ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "$name: FAIL, no verifier built"
    failed=1
    return
  fi

  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '^[[:space:]]*[0-9]* states' "$out/$name.log" | tr -d '[:space:]' | sed 's/states/ states/')
  error=$(sed -n '/error trace for the error/{n;n;p;q}' "$out/$name.log" | sed "s|^[[:space:]]*||; s|$out/||")

  # rumur exits 1 on a found error, timeout gives 124
  if [ "$code" -eq 124 ]; then
    echo "$name: FAIL, ran past five minutes"
    failed=1
  elif [ "$fault" -eq 0 ]; then
    if [ "$code" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "$name: pass, $states in ${seconds}s"
    else
      echo "$name: FAIL (exit $code) ${error:-see $out/$name.log}"
      grep 'not hit' "$out/$name.log"
      failed=1
    fi
  else
    case "$error" in
      *"$expect"*)
        echo "$name: seeded fault caught in ${seconds}s, $error" ;;
      *)
        echo "$name: FAIL, seeded fault not caught as \"$expect\" (exit $code) $error"
        failed=1 ;;
    esac
  fi
}

check message 0 ""
check cycle 0 ""

check message 1 "token between two flits of a packet"
check message 2 "result out of lane order or lost"
check message 3 "deadlock"
check message 4 "repeated result"
check message 5 "credits match the packets open at the pipes"

check cycle 1 "token between two flits of a packet"
check cycle 2 "command waits beyond the packets in progress"
check cycle 3 "deadlock"
check cycle 4 "a configuration result has its cycle to itself"
check cycle 5 "credits match the packets open at the pipes"

exit $failed
