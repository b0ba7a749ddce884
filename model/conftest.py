# ----------------------------------------------------------------------------
# conftest.py : import path and bank counts of the model tests
# ----------------------------------------------------------------------------

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

# Bank counts of the two products: dfp and the four-bank dfp4
PRODUCT_BANKS = (2, 4)


@pytest.fixture(scope="module", params=PRODUCT_BANKS, ids=lambda banks: f"banks{banks}")
def num_banks(request):
    return request.param
