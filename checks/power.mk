# Power budget by unit and kind
