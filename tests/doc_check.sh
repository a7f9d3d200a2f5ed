#!/usr/bin/env bash
# ============================================================================
# doc_check.sh : every document parses without a docutils warning
# ============================================================================
set -u
cd "$(dirname "$0")/.."
status=0
for file in doc/*.rst runs/*.rst; do
  [ -e "$file" ] || continue
  if ! python3 -c "import docutils.core, sys; docutils.core.publish_doctree(open(sys.argv[1]).read(), source_path=sys.argv[1], settings_overrides={'report_level': 2, 'halt_level': 2})" "$file"; then
    echo "FAIL $file"
    status=1
  fi
done
exit $status
