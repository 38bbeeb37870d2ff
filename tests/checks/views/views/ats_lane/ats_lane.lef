small abstract
