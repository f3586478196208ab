import re,sys,collections
path=sys.argv[1]
units=collections.defaultdict(list)
inside=False
for line in open(path):
    if line.startswith('COMPONENTS'): inside=True; continue
    if line.startswith('END COMPONENTS'): break
    if not inside: continue
    m=re.match(r'\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',line)
    if not m: continue
    name,master,x,y=m.group(1),m.group(2),int(m.group(3))/1000,int(m.group(4))/1000
    if master.startswith(('TAP','FILL','DECAP')): continue
    name=name.replace('\\','')
    k=re.match(r'(g_sub\[\d\]\.u_\w+|g_correlator\[\d\]\.u_\w+|u_\w+)',name)
    key=k.group(1) if k else 'other(buffers etc)'
    units[key].append((x,y))
print(f"{'unit':32s} {'cells':>6s} {'x mean':>7s} {'y mean':>7s}  x10-90         y10-90")
for k in sorted(units):
    v=units[k]; xs=sorted(p[0] for p in v); ys=sorted(p[1] for p in v); n=len(v)
    print(f"{k:32s} {n:6d} {sum(xs)/n:7.1f} {sum(ys)/n:7.1f}  {xs[n//10]:6.1f}-{xs[9*n//10]:6.1f}  {ys[n//10]:6.1f}-{ys[9*n//10]:6.1f}")
