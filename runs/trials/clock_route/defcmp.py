# ============================================================================
# defcmp.py  Probe: clock routes of two DEFs compared segment by segment
# ============================================================================
# Trial code, not part of the flow (runs/r24_clock_route.rst, section 2).
# Usage: python3 defcmp.py FIRST.def SECOND.def. Takes every net with a
# ROUTED section in the first DEF (there only the clock nets are routed)
# and counts those whose route segments are the same in the second.
import sys, re
def nets(path, names=None):
    out = {}; cur = None; buf = []; insec = False
    for line in open(path):
        if line.startswith('NETS '): insec = True; continue
        if line.startswith('END NETS'): break
        if not insec: continue
        s = line.strip()
        if s.startswith('- '):
            cur = s.split()[1]; buf = []
        elif cur is not None:
            buf.append(s)
            if s.endswith(';'):
                out[cur] = buf; cur = None
    return out
a = nets(sys.argv[1]); b = nets(sys.argv[2])
def routes(lines):
    text = ' '.join(lines)
    i = text.find('+ ROUTED')
    if i < 0: return None
    segs = re.split(r'\bNEW\b', text[i+8:])
    return sorted(x.strip().rstrip(';').strip() for x in segs)
clock = [n for n in a if routes(a[n])]
same = sum(1 for n in clock if routes(a[n]) == routes(b.get(n, [])))
print('clock nets with routes in first DEF', len(clock), 'same routes in second', same)
diff = [n for n in clock if routes(a[n]) != routes(b.get(n, []))]
import statistics
frac = []
for n in diff:
    ra = set(routes(a[n])); rb = set(routes(b[n]) or [])
    frac.append(len(ra & rb) / len(ra))
if frac: print('changed nets: share of segments kept, mean %.2f min %.2f' % (statistics.mean(frac), min(frac)))
print(diff[:10])
