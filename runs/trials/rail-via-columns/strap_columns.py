# Trial only: where the horizontal global-route overflow lies against the M5 straps.
# Arguments: a DEF with the grid (SPECIALNETS) and a congestion report of the global router.
import re,sys,collections
deff,rpt=sys.argv[1],sys.argv[2]
d=open(deff).read()
sn=d[d.index('SPECIALNETS'):d.index('END SPECIALNETS')]
xs=sorted(set(int(m.group(2))/1000 for m in re.finditer(r'M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \)',sn)))
def hit(x0,x1): return any(x0 < x+0.06 and x1 > x-0.06 for x in xs)
cols=[i*0.57 for i in range(int(305.9/0.57))]
t=open(rpt).read()
recs=re.findall(r'violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)',t,re.S)
H=[r for r in recs if r[0]=='Horizontal']
print('straps',len(xs),'col share own %.3f own+right %.3f'%(sum(hit(c,c+0.57) for c in cols)/len(cols),sum(hit(c,c+1.14) for c in cols)/len(cols)),
 'H',len(H),'V',len(recs)-len(H),'own',sum(hit(float(r[4]),float(r[6])) for r in H),'own+right',sum(hit(float(r[4]),float(r[6])+0.57) for r in H),'tracks',sum(int(r[3]) for r in recs))
