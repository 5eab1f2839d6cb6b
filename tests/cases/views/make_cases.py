import os
import re
import sys

views, out = sys.argv[1:3]
names = [name for name in os.listdir(views) if re.match(r'tsr(\.lef|\.v|_.*\.(lib|clocks|sdc))$', name)]


def case(name, replaced, text):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    for view in names:
        path = os.path.join(folder, view)
        if os.path.lexists(path):
            os.remove(path)
        if view == replaced:
            with open(path, 'w') as file:
                file.write(text)
        else:
            os.symlink(os.path.abspath(os.path.join(views, view)), path)


# the slow corner's model written as the fast one, as a session with both
# corners loaded would give its clock-to-output
slow = open(os.path.join(views, 'tsr_slow_1p08V_125C.lib')).read()
case('slow_in_fast', 'tsr_fast_1p32V_m40C.lib', slow.replace('tsr_slow_1p08V_125C', 'tsr_fast_1p32V_m40C', 1))

# an output of the abstract turned into an input
lef = open(os.path.join(views, 'tsr.lef')).read()
turned, count = re.subn(r'(PIN llr_valid\s+DIRECTION )OUTPUT', r'\1INPUT', lef)
if count != 1:
    sys.exit('make_cases: the abstract has no output llr_valid')
case('turned_pin', 'tsr.lef', turned)
