"""Sub-sample descent"""

from .cost import hadamard_cost
from .predict import predict_block

STEP_OFFSETS = (4, 2, 1)


def descend(mv_x, mv_y, cost, evaluate):
    """Three diamond steps from (mv_x, mv_y) in eighth samples; returns (mv_x, mv_y, cost)."""
    best_x, best_y, best_cost = mv_x, mv_y, cost
    for offset in STEP_OFFSETS:
        # Place the four points around the centre that the step started from
        centre_x, centre_y = best_x, best_y
        for delta_x, delta_y in ((-offset, 0), (offset, 0), (0, -offset), (0, offset)):
            point_cost = evaluate(centre_x + delta_x, centre_y + delta_y)
            if point_cost < best_cost:
                best_x, best_y, best_cost = centre_x + delta_x, centre_y + delta_y, point_cost
    return best_x, best_y, best_cost


def integer_cost(reference, source, blk_x, blk_y, mv_x, mv_y, x_scale, y_scale, filter_x, filter_y):
    """Cost at the integer vector (mv_x, mv_y) in whole samples, the value of cand_cost."""
    prediction = predict_block(reference, blk_x, blk_y, 8 * mv_x, 8 * mv_y, x_scale, y_scale, filter_x, filter_y)
    return hadamard_cost(source, prediction)


def refine(reference, source, blk_x, blk_y, mv_x, mv_y, x_scale, y_scale, filter_x, filter_y, cost, trace=None):
    """Result (res_mv_x, res_mv_y, res_cost) for a candidate; trace collects (mv_x, mv_y, cost) per point."""

    def evaluate(point_x, point_y):
        prediction = predict_block(reference, blk_x, blk_y, point_x, point_y, x_scale, y_scale, filter_x, filter_y)
        point_cost = hadamard_cost(source, prediction)
        if trace is not None:
            trace.append((point_x, point_y, point_cost))
        return point_cost

    return descend(8 * mv_x, 8 * mv_y, cost, evaluate)
