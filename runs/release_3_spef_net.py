# Probe of one net's extracted wires: for each load of the net, the
# resistance from the driver and the Elmore delay (ohm x pF = ps) of its
# path, from a SPEF file. Not part of the flow; run once on run release_3's
# last-stage layout and once on the trimmed layout of commit 5770f3b:
#   python3 runs/release_3_spef_net.py build/naturalist_ce/eco_fix_in.spef clock_west_1_clk
#   python3 runs/release_3_spef_net.py build/naturalist_ce/eco_fix_1_in.spef clock_west_1_clk
# (the parasitics that the last stage extracted from its input). Its
# readings are quoted in runs/release_3.rst.
import sys, re, collections
fn, net = sys.argv[1], sys.argv[2]
names = {}
sec = None; found=False
caps = collections.defaultdict(float); res = []; conns=[]
unit_r=1.0
with open(fn) as f:
    for line in f:
        if line.startswith('*NAME_MAP'): sec='map'; continue
        if sec=='map':
            if line.startswith('*') and not line.startswith('*PORTS') and re.match(r'\*\d+ ', line):
                k,v=line.split(None,1); names[k]=v.strip(); continue
            elif line.startswith('*PORTS') or line.startswith('*D_NET'): sec=None
            elif line.strip()=='' : continue
        if line.startswith('*D_NET'):
            parts=line.split(); n=names.get(parts[1],parts[1])
            found = (n.replace('\\','')==net)
            if found: total=parts[2]; mode=None
            continue
        if not found: continue
        if line.startswith('*CONN'): mode='conn'; continue
        if line.startswith('*CAP'): mode='cap'; continue
        if line.startswith('*RES'): mode='res'; continue
        if line.startswith('*END'): break
        p=line.split()
        if not p: continue
        if mode=='conn': conns.append((p[0],p[1],p[2]))
        elif mode=='cap' and len(p)==3: caps[p[1]]+=float(p[2])
        elif mode=='res': res.append((p[1],p[2],float(p[3])))
def nm(x):
    a,*b=x.split(':'); return names.get(a,a)+(':'+b[0] if b else '')
if not res:
    sys.exit("spef_net: net %s not found or without resistors in %s" % (net, fn))
print("total cap", total, "res elems", len(res), "sum R", round(sum(r for _,_,r in res),1))
g=collections.defaultdict(list)
for a,b,r in res: g[a].append((b,r)); g[b].append((a,r))
drv=[c[1] for c in conns if c[2]=='O'][0]
# tree: parent pointers via DFS
parent={drv:None}; order=[drv]; rto={drv:0.0}
st=[drv]
while st:
    u=st.pop()
    for v,r in g[u]:
        if v not in parent: parent[v]=u; rto[v]=rto[u]+r; order.append(v); st.append(v)
# downstream cap
down=dict(caps)
for u in reversed(order):
    if parent[u] is not None: down[parent[u]]=down.get(parent[u],0)+down.get(u,0)
# elmore: sum over path of R_edge * downstream cap of child
rr={}
for a,b,r in res: rr[(a,b)]=r; rr[(b,a)]=r
el={drv:0.0}
for u in order[1:]:
    el[u]=el[parent[u]]+rr[(parent[u],u)]*down.get(u,0)
for c in conns:
    if c[2]=='I': print(nm(c[1]), "R from driver %.1f ohm, Elmore %.2f ps"%(rto.get(c[1],-1), el.get(c[1],-1)))
