import os
import subprocess
import sys


def openroad_rerun(script, layout, lefs):
    # odb lives inside openroad, so a check runs itself again there when plain python has no odb
    command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(script), layout]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command)
    return result.returncode if result.returncode in (0, 1) else 2


def read_layout(path, lefs):
    import odb

    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    return db


def verdict(label, layout, faults):
    for fault in faults[:50]:
        print("  " + fault)
    if len(faults) > 50:
        print("  and %d more" % (len(faults) - 50))
    if faults:
        print("%s FAIL: %d findings in %s" % (label, len(faults), layout))
        return 1
    print("%s PASS: %s" % (label, layout))
    return 0


def run(label, main):
    try:
        status = main()
    except Exception as error:
        print("%s FAIL: the check did not run: %s" % (label, error))
        status = 2
    sys.stdout.flush()
    os._exit(status)
