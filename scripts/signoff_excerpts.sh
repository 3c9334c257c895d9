#!/usr/bin/env bash
# ============================================================================
# signoff_excerpts.sh : short excerpts of a make signoff run's whole sign-offs
# ============================================================================
# Usage: scripts/signoff_excerpts.sh BUILD_DIR COMMIT > runs/signoff_COMMIT_excerpts.txt
# From BUILD_DIR/signoff/steps/signoff-NAME.log it copies the lines of the
# frozen, mutants, slack, lvs, drc, ir, routing and levels checks, their
# survivor, estimate and supply notes, and the verdict; from each
# BUILD_DIR/signoff/NAME/report.json it prints the main figures.
set -euo pipefail
build=$1
commit=$2
real=$(readlink -f "$build")
echo "# Excerpts of the whole sign-offs of make signoff at commit $commit, written by"
echo "# scripts/signoff_excerpts.sh from the target's step logs and each report.json; the"
echo "# build folder's absolute path is shortened to build/"
for name in l1d_partition l1d_partition_b0 lorgues_l1d lorgues_l1d_b0; do
  log=$build/signoff/steps/signoff-$name.log
  [ -f "$log" ] || { echo "no step log $log" >&2; exit 1; }
  echo
  echo "== $name"
  awk '/^(PASS|FAIL|N\/A) +(slack|ir|mutants|frozen|levels|routing|drc|lvs) /{p=1; print; next}
       /^(PASS|FAIL|N\/A) /{p=0}
       p && /^        note: (survivor|paths that|static)/{print}
       /^SIGNOFF /{print}' "$log" | sed "s#\.\./\.\.$real/#build/#g; s#$real/#build/#g"
done
echo
echo "== figures (report.json)"
python3 - "$build" <<'PY'
import json, sys
keys = ['setup_slack_ns', 'hold_slack_ns', 'ir_drop_pct', 'mutants_percent',
        'control_mutants_percent', 'synth_cells', 'power_mw', 'cells_added', 'cells_moved']
for name in ['l1d_partition', 'l1d_partition_b0', 'lorgues_l1d', 'lorgues_l1d_b0']:
    report = json.load(open('%s/signoff/%s/report.json' % (sys.argv[1], name)))
    figures = {}
    for check in report['checks'].values():
        for key, value in check['figures'].items():
            figures[key] = value['value']
    text = ' '.join('%s=%s' % (k, '%.6g' % figures[k] if isinstance(figures[k], float) else figures[k])
                    for k in keys if k in figures)
    print('%-18s verdict=%s %s' % (name, report['verdict'], text))
PY
