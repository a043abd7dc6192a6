"""Bittern-FME reference model"""

from .cost import hadamard_cost, satd
from .descent import STEP_OFFSETS, descend, integer_cost, refine
from .filters import SUBPEL_FILTERS, filter_table, filter_taps
from .memory import TILE_BYTES, load_frame, store_frame, tile_address
from .position import round2, round2_signed, scale_factor, scaled_start, scaled_step
from .predict import av1_intermediate_height, intermediate_rows, predict, predict_block, predict_from_slot
from .window import Footprint, bank_address, fill_slot, footprint, slot_writes, source_bits

__all__ = [
    "Footprint",
    "STEP_OFFSETS",
    "SUBPEL_FILTERS",
    "TILE_BYTES",
    "av1_intermediate_height",
    "bank_address",
    "descend",
    "fill_slot",
    "filter_table",
    "filter_taps",
    "footprint",
    "hadamard_cost",
    "integer_cost",
    "intermediate_rows",
    "load_frame",
    "predict",
    "predict_block",
    "predict_from_slot",
    "refine",
    "round2",
    "round2_signed",
    "satd",
    "scale_factor",
    "scaled_start",
    "scaled_step",
    "slot_writes",
    "source_bits",
    "store_frame",
    "tile_address",
]
