#!/bin/sh
# Fails unless every tool that the suite calls is on PATH
status=0
for command in signoff gatesyn laypnr poppy eqcheck openroad verilator python3 make; do
  if ! command -v "$command" > /dev/null; then
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
