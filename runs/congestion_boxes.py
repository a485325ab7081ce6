# Probe of runs/full30.rst (not part of the flow): sums the overflow of the
# global router's congestion report (reports/congestion.rpt) over boxes of
# the floorplan, by the centre of each reported gcell.
# Use: python3 runs/congestion_boxes.py REPORT [REPORT ...]
import re,sys
def load(p):
    out=[]
    cur={}
    for l in open(p):
        m=re.search(r'overflow:(\d+)',l)
        if m: cur['o']=int(m.group(1))
        m=re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)',l)
        if m:
            x=(float(m.group(1))+float(m.group(3)))/2; y=(float(m.group(2))+float(m.group(4)))/2
            out.append((x,y,cur.get('o',0)))
    return out
boxes={'gap U (1684-2159, 638-1036)':(1684,638,2159,1036),
 'band over gap (1684-2159,1036-1540)':(1684,1036,2159,1540),
 'band cols 3-4 (1443-2399,1036-1540)':(1443,1036,2399,1540),
 'band all (0-3842,1036-1540)':(0,1036,3842,1540),
 'over queue2 (1203-1684,638-1036)':(1203,638,1684,1036),
 'over queue4 (2159-2640,638-1036)':(2159,638,2640,1036),
 'stitch channel (0-3842,470-638)':(0,470,3842,638),
 'row L + link (0-3842,0-470)':(0,0,3842,470)}
for p in sys.argv[1:]:
    d=load(p)
    if not d:
        sys.exit(f'{p}: no gcell with a bbox read')
    print(p, 'total', sum(o for _,_,o in d), 'gcells', len(d))
    for k,(x0,y0,x1,y1) in boxes.items():
        print('  %-40s %6d'%(k, sum(o for x,y,o in d if x0<=x<x1 and y0<=y<y1)))
