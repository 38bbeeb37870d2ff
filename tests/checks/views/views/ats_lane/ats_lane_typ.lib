small timing view
