# ----------------------------------------------------------------------------
# __init__.py : reference model of the depth fusion processor
# ----------------------------------------------------------------------------

from .depth import ATAN_TABLE, cordic, depth_and_confidence, depth_unit, wrap_select
from .events import RegisterTimeline, RowData, accumulate
from .fusion import bitlen, distance, fuse, neighbour_weight
from .lane import SINE_TABLE, cosine, event_phase, event_terms, recip_for_period, sine
from .queues import BankQueues
from .registers import Config, REGISTER_MAP, OFFSET, RegisterFile, counter_value, id_value
from .simulate import CompareResult, Expected, compare_words, run
from .stimulus import Pins, RowSpec, Stimulus
from .stream import Pixel, pack_pixel
