from model import make_cases


def test_committed_cases_match_the_model():
    for name in make_cases.BUILDERS:
        case = make_cases.build(name)
        for file_name, text in make_cases.files(case).items():
            path = make_cases.CASES / name / file_name
            assert path.read_text() == text, f"{path} differs, run python3 -m model.make_cases"
