"""Layout survey reader."""

from collections import namedtuple

Instance = namedtuple("Instance", "name master kind status orient x0 y0 x1 y1")

# Master types that hold logic. Taps, end caps, fill, decap and macros do not.
LOGIC_KINDS = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
UNPLACED = {"NONE", "UNPLACED"}


class SurveyError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if not ok:
            self.failures.append(text)
        return ok

    def note(self, text):
        print("     " + text, flush=True)


def judge_case(report, label, passes, expected, wrong):
    """Tally one self-test case: a compliant input must pass, and a bad one
    must fail with every expected message among its failures."""
    if passes and report.failures:
        wrong.append(f"{label} failed")
    if not passes:
        missed = [text for text in expected if not any(text in failure for failure in report.failures)]
        if not report.failures or missed:
            wrong.append(f"{label} was not rejected as expected {missed}")


def end_self_test(wrong, passed_text):
    """Print the self-test's verdict and return its exit status."""
    if wrong:
        print("self-test FAILED: " + "; ".join(wrong), flush=True)
        return 1
    print("self-test passed: " + passed_text, flush=True)
    return 0


def category(instance):
    """Name the group that an instance is counted in."""
    kind = instance.kind
    if kind in LOGIC_KINDS:
        return "logic"
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    if kind == "CORE_SPACER":
        return "fill"
    if kind.startswith("BLOCK"):
        return "macro"
    return "other"


def area(instance):
    return (instance.x1 - instance.x0) * (instance.y1 - instance.y0)


def read_survey(path):
    """Read a survey written by survey.tcl, refusing any line it cannot place."""
    survey = {"design": None, "source": None, "die": None, "core": None, "instances": []}
    count = None
    try:
        handle = open(path)
    except OSError as error:
        raise SurveyError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number}"
            if count is not None:
                raise SurveyError(f"{where}: text after the end record")
            try:
                if fields[0] == "design" and len(fields) == 3:
                    survey["design"], survey["source"] = fields[1], fields[2]
                elif fields[0] in ("die", "core") and len(fields) == 5:
                    survey[fields[0]] = tuple(float(value) for value in fields[1:])
                elif fields[0] == "inst" and len(fields) == 10:
                    survey["instances"].append(Instance(*fields[1:6], *(float(value) for value in fields[6:])))
                elif fields[0] == "end" and len(fields) == 2:
                    count = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise SurveyError(f"{where}: cannot read {line.strip()[:80]!r}")
    if count is None:
        raise SurveyError(f"{path}: no end record, so the survey is incomplete")
    if count != len(survey["instances"]):
        raise SurveyError(f"{path}: the end record gives {count} instances, the file holds {len(survey['instances'])}")
    for key in ("design", "die", "core"):
        if survey[key] is None:
            raise SurveyError(f"{path}: no {key} record")
    if not survey["instances"]:
        raise SurveyError(f"{path}: no instances")
    return survey


def write_survey(path, design, die, core, instances):
    """Write a survey in the format of survey.tcl, for self-tests."""
    with open(path, "w") as handle:
        handle.write(f"design\t{design}\tself-test\n")
        for label, box in (("die", die), ("core", core)):
            handle.write(label + "\t" + "\t".join(f"{value:.4f}" for value in box) + "\n")
        for instance in instances:
            handle.write("inst\t" + "\t".join(str(value) for value in instance[:5]) + "\t" +
                         "\t".join(f"{value:.4f}" for value in instance[5:]) + "\n")
        handle.write(f"end\t{len(instances)}\n")
